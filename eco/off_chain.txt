# ============================================================================
# off_chain.txt : revision 0x11 flip-flops kept off the scan chains
# ============================================================================
#
# One flip-flop a line: the instance name exactly as the chip netlist gives
# it, then the reason. Patterns are refused. Only the revision 0x11 scan
# shift and floorplan checks read this list, and each of them fails on a
# name that is missing from the layout, stands on a chain or is still an
# idle spare.

spare_spi_0_dfrbp_0  CONTROL bit 4 (IRQ_ACTIVE_LOW). The spare sg13g2_dfrbp_1 has no scan input. A place on a chain would take a scan flip-flop, or a spare MUX2 and a new stitch that lengthens one chain and changes the test program, so every chain stays as in release 1.0. The bit is tested functionally by the irq_polarity bench run.
