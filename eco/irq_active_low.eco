# ============================================================================
# irq_active_low.eco : gate change of revision 0x11 in spi_port
# ============================================================================
#
# Names are those of module spi_port in the released synthesized netlist.
# "add TYPE INSTANCE PIN=NET..." places a cell, and "connect INSTANCE
# PIN=NET" moves one pin of a released cell to another net.

# IRQ_ACTIVE_LOW register, loaded with the CONTROL write enable
add     sg13g2_dfrbp_1  u_registers.irq_active_low$_DFFE_PN0P_  CLK=clk RESET_B=rst_n D=eco_irq_active_low_next Q=u_registers.irq_active_low
add     sg13g2_mux2_1   eco_irq_active_low_mux  A0=u_registers.irq_active_low A1=u_registers.write_data[4] S=_0024_ X=eco_irq_active_low_next

# Polarity on irq's next state
add     sg13g2_xor2_1   eco_irq_polarity        A=_0420_ B=u_registers.irq_active_low X=eco_irq_next
connect u_registers.irq$_DFF_PN0_  D=eco_irq_next

# Read-back of CONTROL bit 4
add     sg13g2_a21o_1   eco_read_control        A1=_0185_ A2=u_registers.irq_active_low B1=_0251_ X=eco_read_control_4
connect _0669_  A2=eco_read_control_4

# VERSION bit 0, in place of the nand2 term _0585_ of read bit 0
add     sg13g2_a22oi_1  eco_read_version        A1=_0170_ A2=frames_done[0] B1=_0187_ B2=_0152_ Y=eco_read_version_0
connect _0586_  D=eco_read_version_0
