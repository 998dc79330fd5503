.. ============================================================================
.. 33_eco_irq_active_low.rst : revision 0x11 on the chip's spare cells
.. ============================================================================

===============================================
Run 33: revision 0x11 on the chip's spare cells
===============================================

This run was made before release 1.0 (run 32), on a chip built from the
same layout scripts whose metal fill stood in the GDS alone (run 30).
Release 1.0 then moved the metal fill into each level's DEF (run 31). The
ECO's fill step (``eco-gds``) and its sign-off configuration were brought to
that arrangement afterwards (the ECO's filled DEF, with the released filled
DEF as the frozen start), and that version has not been run.

Revision 0x11 was made as a metal-only change of the routed chip with spare
cells in the build folder, built from the current layout scripts, whose
sign-off figures equal those of run 30. ``make eco-synth
eco-layout eco-gds`` ran ``eco/irq_active_low.tcl`` on that layout's routed
database (stage ``5_route``) and finished the patched layout with the
flow's fill, final report and GDS stages and the chip's seal ring and fill.
The script was that of commit 4998e49. ``eco-layout`` took 8 s, of which
the router spent about 1 s, and ``eco-gds`` took 5.3 minutes, 5 of them in
the seal ring and fill. A second run of both targets from commit 57ea6b8
gave the same routed DEF byte for byte and a GDS of the same size. The GDS
carries the time at which it was written, so its checksum differs, and it
was not compared further.

1. Spare cells
==============

The script chose the spare cells below, each the free one of its master
nearest the pins that it joins. They come from the register cluster and
from the unit cluster of ``spi_port``, which stand 4 um apart.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Master
     - Centre (um)
     - Function in the gate list
   * - ``spare_spi_0_dfrbp_0``
     - ``sg13g2_dfrbp_1``
     - 1702.32, 2636.55
     - ``u_registers.irq_active_low``
   * - ``spare_spi_registers_0_mux2_0``
     - ``sg13g2_mux2_1``
     - 1689.12, 2636.55
     - ``eco_irq_active_low_mux``
   * - ``spare_spi_0_xor2_0``
     - ``sg13g2_xor2_1``
     - 1711.68, 2628.99
     - ``eco_irq_polarity``
   * - ``spare_spi_0_and2_0``
     - ``sg13g2_and2_1``
     - 1704.24, 2628.99
     - ``eco_read_control``, the term ``_0185_ & bit``
   * - ``spare_spi_0_or2_0``
     - ``sg13g2_or2_1``
     - 1708.56, 2628.99
     - ``eco_read_control``, the OR with ``_0251_``
   * - ``spare_spi_0_nand2_1``
     - ``sg13g2_nand2_1``
     - 1694.88, 2632.77
     - ``eco_read_version``, the term ``~(_0187_ & _0152_)``
   * - ``spare_spi_registers_0_and2_1``
     - ``sg13g2_and2_1``
     - 1701.84, 2628.99
     - ``eco_read_version``, the AND with ``_0171_``

The flip-flop's clock leaf and reset net are those below. The leaf is that
of ``clkbuf_leaf_326__1345_``, which ``make report-spares`` gave for this
flip-flop in run 30.

.. code-block:: text

   Clock leaf clknet_leaf_326__1345_, 7 loads, 34.7 um from the flip-flop
   Reset net net8660, 7 loads
   23 nets rerouted on Metal2-Metal3, 33622 other nets held

No tie cell lost all its loads, so no tie net was removed. The flip-flop's
Q_N and the other 24 spare cells of both clusters stay as they were.

2. Nets
=======

The 23 nets below were rerouted. Seven are new, ten are nets of the design
that gain or lose a pin, and six are tie nets that spare pins leave. Every
one was routed on Metal2 and Metal3, and the lengths are the database's
wire lengths before and after.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Before (um)
     - After (um)
   * - ``u_core.u_spi/u_registers.irq_active_low``
     - new, the bit
     - 0
     - 33.0
   * - ``u_core.u_spi/eco_irq_active_low_next``
     - new, mux to D
     - 0
     - 23.2
   * - ``u_core.u_spi/eco_irq_next``
     - new, XOR to ``irq``'s D
     - 0
     - 35.2
   * - ``u_core.u_spi/eco_read_control_and``
     - new
     - 0
     - 5.8
   * - ``u_core.u_spi/eco_read_control_4``
     - new, to ``_0669_``/A2
     - 0
     - 36.6
   * - ``u_core.u_spi/eco_read_version_nand``
     - new
     - 0
     - 9.5
   * - ``u_core.u_spi/eco_read_version_0``
     - new, to ``_0586_``/D
     - 0
     - 40.5
   * - ``clknet_leaf_326__1345_``
     - gains CLK
     - 61.6
     - 86.8
   * - ``net8660``
     - gains RESET_B
     - 120.5
     - 130.0
   * - ``u_core.u_spi/u_registers.write_data[4]``
     - gains mux A1
     - 102.4
     - 123.2
   * - ``u_core.u_spi/_0024_``
     - gains mux S
     - 13.3
     - 85.3
   * - ``u_core.u_spi/_0420_``
     - loses ``irq``'s D, gains XOR A
     - 47.4
     - 80.4
   * - ``u_core.u_spi/_0185_``
     - gains AND2 A
     - 19.2
     - 59.2
   * - ``u_core.u_spi/_0251_``
     - loses ``_0669_``/A2, gains OR2 B
     - 9.3
     - 30.6
   * - ``u_core.u_spi/_0187_``
     - gains NAND2 A
     - 21.3
     - 68.9
   * - ``u_core.u_spi/_0152_``
     - gains NAND2 B
     - 62.7
     - 73.3
   * - ``u_core.u_spi/_0171_``
     - loses ``_0586_``/D, gains AND2 A
     - 24.7
     - 30.3
   * - ``spare_spi_0_low_0``
     - loses 2 pins
     - 28.3
     - 25.8
   * - ``spare_spi_0_low_1``
     - loses 6 pins
     - 27.4
     - 11.3
   * - ``spare_spi_0_low_2``
     - loses 2 pins
     - 21.9
     - 17.3
   * - ``spare_spi_0_high_0``
     - loses 1 pin
     - 9.1
     - 4.8
   * - ``spare_spi_registers_0_low_1``
     - loses 2 pins
     - 36.7
     - 35.2
   * - ``spare_spi_registers_0_low_3``
     - loses 3 pins
     - 27.1
     - 18.3

The 23 nets hold 632.8 um of wire before and 1,064.2 um after. Three of
them lost a piece of Metal4 with its Via3, because the whole wire of a net
whose pins change is removed, and the new wires stay on Metal2 and
Metal3. The layers that changed are given below, with the count of
changes on each from the frozen check of the first sign-off run (section
4), and that of the second run for Via4 and above. The frozen check counts
23 rerouted nets, and a comparison of both DEFs' net sections found no
other net changed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Changes
   * - Metal1, Via1
     - 14 each
   * - Metal2
     - 23
   * - Via2, Metal3
     - 22 each
   * - Via3, Metal4
     - 3 each, all removed
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0

3. Neighbours
=============

The first attempt followed the plan's procedure alone (section 12.4). The
router found one short on Metal2 at the first iteration and cleared it by
moving a jog of ``u_core.u_spi/_0157_``, a net that the change does not
touch, beside the pin A2 of ``_0669_``. Holding the other nets with
``set_dont_touch`` gave the same result. Without the hold below, an
incremental session that kept the wires of the nets that only gain a pin
removed those wires all the same, and moved ``_0156_`` as well as
``_0157_``.

The second attempt holds every other wire as FIXED while the changed nets
are routed and sets it back to ROUTED after. The router then routed round
the held wires with no violation, and every net but the 23 came out with
the same DEF text as at the start. The comparison of the net sections was
made by a short script that is not kept. The ECO script stops if a held
wire's size changes, and that stop fired once, on a copy of the script
without the hold:

.. code-block:: text

   [ERROR ECO-0013] The router changed 1 held nets, first u_core.u_spi/_0157_.

4. Sign-off
===========

The first sign-off run listed Metal1 to Metal4 and Via1 to Via3 under the
frozen check's ``layers``, as the layers that the change may touch. The
check failed on each of them, because it holds the listed layers
unchanged, and its items gave the counts of section 2. Its goals check
stopped too, because the goals of the chip's limits need the bench and
placement checks in the same run. The configuration now lists Via4 and
every layer above, and goals bound the cells added, removed, moved and
resized to 0 and the rerouted nets to 23. The other checks of that run
passed with the same figures as the second run.

The second run, under the chip lock with ``--only
frozen,equiv,rtl,structure,routing,timing,electrical,clocks,design,bench,placement,goals``
into ``build/h5_eco``, passed every check that it ran.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 23 s
   PASS  bench        18 of 18 items passed, 35 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  frozen       9 of 9 items passed, 86 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  rtl          6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   37 of 37 items passed, 216 s
   PASS  slack        90 of 90 items passed, 219 s
   PASS  corners      18 of 18 items passed, 219 s
   PASS  constrained  33 of 33 items passed, 285 s
   PASS  clocks       38 of 38 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 285 s
   PASS  sdc          41 of 41 items passed, 285 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL herschelite_eco (not signed off): 17 passed; not run: lock, coverage, mutants, gatesim, size, crossings, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, faults, record

The frozen items, the register proofs against the patched synthesis and
the patched RTL, the new bench run and the goals are below.

.. code-block:: text

   pass base_layers: 0 changes
   pass pins: 0 changes
   pass outline: 0 changes
   pass layer/Via4: 0 changes
   pass layer/Metal5: 0 changes
   pass layer/TopVia1: 0 changes
   pass layer/TopMetal1: 0 changes
   pass layer/TopVia2: 0 changes
   pass layer/TopMetal2: 0 changes
   pass registers: 5593 of 5593 registers' next states proved equal to the synthesised netlist
   pass registers: 5591 of 5591 registers' next states proved equal to the RTL
   pass run/test=irq_polarity: BENCH PASS
   pass cells_added: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass nets_rerouted: 23 (at most 23)

The worst slack of each mode and corner is given below. The figures that
run 30 gives, setup at the slow corner and hold at the slow and fast
corners in every mode, are unchanged, because no worst path passes
through the change.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - func
     - +1.276
     - +5.359
     - +6.903
     - +0.124
     - +0.098
     - +0.033
   * - shift
     - +11.278
     - +18.227
     - +21.883
     - +0.124
     - +0.098
     - +0.033
   * - bist
     - +1.276
     - +5.359
     - +6.903
     - +0.124
     - +0.098
     - +0.033
   * - capture
     - +12.156
     - +18.780
     - +22.230
     - +0.124
     - +0.098
     - +0.033

The paths of the change were also timed in func mode by the router's own
timing, with the sign-off run's extracted parasitics. Their worst slacks
are below. This report is not kept.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - New flip-flop, D
     - +9.46
     - +0.53
     - +10.66
     - +0.19
   * - ``u_registers.irq``, D
     - +9.48
     - +0.62
     - +10.67
     - +0.22
   * - ``u_registers.read_data[4]``, D, through ``_0669_``/A2
     - +7.93
     - +1.14
     - +10.08
     - +0.42
   * - ``u_registers.read_data[0]``, D, through ``_0586_``/D
     - +8.75
     - +1.34
     - +10.37
     - +0.49

A third run, with ``--only gatesim,antenna,crossings`` into
``build/h5_eco_gatesim``, passed antenna (0 nets over a rule) and
crossings (16 of 16 items), and failed gatesim (section 6).

5. Figures
==========

The figures of the released layout and of the patched one are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 33
   * - Standard cells, fill aside
     - 33,419
     - 33,419, none added, removed, moved or resized
   * - Free spare cells
     - 319
     - 312
   * - Signal and clock nets in the DEF
     - 33,649
     - 33,656
   * - Nets rerouted (frozen check)
     - none
     - 23
   * - Vias in the routed DEF
     - 265,976
     - 266,021
   * - Wire length (sign-off)
     - 2.848 m
     - 2.848 m, with 431 um more on the 23 nets
   * - Router violations
     - 0
     - 0
   * - Setup WNS, func slow (sign-off, ns)
     - +1.276
     - +1.276
   * - Hold WNS, slow and fast (sign-off, ns)
     - +0.124, +0.033
     - +0.124, +0.033
   * - Bench runs passing on the RTL
     - 11 of 11, released bench (revision 0x11 notes, section 3.2)
     - 12 of 12, patched bench

6. Misses and unchecked items
=============================

The gate simulation failed on the final netlist. Every run passed on the
patched synthesis from all four starts, and on the final netlist from
seed 1, seed 3 and all ones, with ``irq`` following a register write after
205 ``clk`` cycles as on the RTL. From seed 2 each of the twelve runs
stopped at 6 ns, the first ``clk`` edge, while ``rst_n`` is still low.

.. code-block:: text

   fail final/test=irq_polarity: fails from seed2: %Error: sram_2p_1024x32.sv:113: Assertion failed in herschelite_tb.dut.u_u_tx_model.u_il0.port_conflict: 'assert' failed.

The assertion stands in the SRAM wrapper of ``tx_model``, which has no
reset and judges its ports at every edge. A ``gatesim`` run of the
released chip (``signoff/herschelite.toml``) passed 22 of 22 items from
the same starts. The spi run of the final netlist, repeated from seeds 4
to 60, passed from every one on both layouts.

The cause was traced on a copy of the simulation whose wrapper printed its
inputs at 5.5 ns. From seed 2 the memory BIST of ``tx_model`` starts with
its enable and both port enables at 1, and its two ports share one
address by construction, so the first edge shows a definite conflict.
The partition's reset is low from the start, and its flip-flops, with an
asynchronous reset that never sees a falling edge, keep their start
values until that first edge, where the assertion has already sampled
them. Seeds 1, 3 and 4 start with at least one of the three at 0.

.. code-block:: text

   [6000] herschelite_tb.dut.u_u_tx_model.u_il0 bist_en=1 bist_a_men=1 bist_b_men=1 a_men=0 b_men=0 a_addr=0c4 b_addr=1a1 history=11

The flip-flop and nets that the change adds to the netlist move the
simulator's draw, so seed 2 gives the ECO netlist another start than the
released one. The fault lies in the wrapper's assertion, which judges an
edge before the reset has acted, not in the change. The partition's RTL
is released and stays as it is, so the miss is listed and not mended.
The printing copy was made outside the project and is not kept.

These were not run on the patched layout, and the layout is not signed
off:

- The sign-off command's lock, coverage, mutants, size, macros, grid,
  power, ir, drc, lvs, rebuilt, levels, faults and record checks. drc and
  lvs would take the merged GDS, which was built but not judged.
- The project's own checks: the floorplan and scan check and the scan
  shift trace, which would list the new flip-flop as a flip-flop without
  scan (revision 0x11 notes, section 7), the clock report, flat timing,
  current density and the equivalence targets.
- The generated documents and the hand-off views, which still describe
  the released layout.

A later deck run of the same build (``--only lock,size,macros,grid,levels,drc,lvs``)
passed drc, with no marker counted, and grid and macros. Its lvs stopped
with an error and its levels check failed, both because that build folder
held no sign-off run of the partition on the partition's GDS that the
change's configuration names, so nothing showed that macro clean. The
change's lvs is therefore not judged.

Run 35 judged the change whole on release 1.0's database, with the
partition's sign-off run in the same build folder: drc, lvs (26 of 26) and
levels passed there, and the gate simulation passed once the patched bench
started the design's assertions after four ``clk`` edges under reset.
