.. ============================================================================
.. 30_chip_spare_cells.rst : chip layout with spare cells, partial sign-off
.. ============================================================================

====================================
Run 30: chip layout with spare cells
====================================

The chip's flow now places 319 spare cells and 106 tie cells in 26
clusters after global placement (plan, section 12). ``make place-herschelite
final-herschelite gds-herschelite`` rebuilt the chip from commit 661ce44 in
6.5 minutes, 5 of them in the seal ring and fill, with the partition's
layout and views as they stood in the build folder. A rebuild from commit
8819c16, whose scripts differ only in comments, gave the same routed DEF
byte for byte. The layout before the spares is the routed chip of commit
2fa597c, whose layout scripts are those that run 27 signed off.

.. code-block:: text

   [INFO FLW-0786] Spare cells: 266 gates, 53 flip-flops and 106 tie cells in 26 clusters.
   CHECK PASS spares 3_place: 425 spare cells tied and held, 53 idle flip-flops left out of 3_place_logic
   CHECK PASS herschelite 3_place_logic: 9 macros fixed, constraints matched, supplies connected

Every spare cell reached the routed DEF and the merged GDS with its placed
master. The GDS holds as many instances of each spare master as the DEF,
and its 53 instances of ``sg13g2_dfrbp_1`` are the spare flip-flops alone.

The placement check fails on the layout with spares, because its clock
checks count any flip-flop with a tied clock as an unclocked register, and
a case analysis on the clock pins does not change that. The chip's spare
cells now have a check of their own, and the placement check reads a copy
without the idle spare flip-flops (commit b8d91f2). The floorplan and scan
check failed on 53 flops without scan, and the scan shift trace counts
such flops alike. Both now leave out a flop whose clock is tied and whose
outputs are unused (commit 8d88184). Each check was seen to fail on a bad
input. ``make check-spares-bad``
fails on a spare gate left free, a spare flop clocked from the design and a
spare output in use, the new case of ``make check-scan-bad`` fails on a
spare flop clocked from the design, and the floorplan check, given the
placed DEF with one spare flop moved onto a clock net, failed with exit 1.

.. code-block:: text

   FAULT spare_clock_reset_0_nand2_0 is not held
   FAULT spare_clock_reset_0_dfrbp_0/CLK is not tied by sg13g2_tielo
   FAULT output spare_clock_reset_0_inv_0/Y is in use
   scan_chains: FAIL herschelite: 5592 scan flops, 5592 on the traced chains, 1 flops or latches without scan (first without scan: spare_bist_0_dfrbp_0)
   FAIL scan: 5593 flops, 1 without a scan input

An early sign-off run on a trial placement, whose script had skipped the
flip-flops' clock pins because the LEF marks them as clock pins, listed
the 53 open clock pins as register clock pins without a clock. With the
pins tied low the same run passed its constrained check, and the sign-off
command needs no entry for the spares.

The first sign-off run of the routed chip stopped its structure, equiv and
rtl checks, because each tie net had taken its tie cell's name and the
command's netlist reader refused a cell and a net of one name. The same
clash left those 106 nets without parasitics. The tie nets now have names
of their own (commit 661ce44), and the run below is that of the rebuilt
layout, under the lock, with drc, lvs, mutants, gatesim and power left out.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  rtl          6 of 6 items passed, 169 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         11 of 11 items passed, 86 s
   PASS  routing      6 of 6 items passed, 167 s
   PASS  macros       19 of 19 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  electrical   37 of 37 items passed, 198 s
   PASS  slack        90 of 90 items passed, 200 s
   PASS  corners      18 of 18 items passed, 201 s
   PASS  constrained  33 of 33 items passed, 274 s
   PASS  clocks       38 of 38 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  sdc          41 of 41 items passed, 274 s
   SIGNOFF PARTIAL herschelite (not signed off): 17 passed; not run: lock, bench, coverage, mutants, gatesim, size, crossings, frozen, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Every mode met setup and hold at every corner. Setup in func and bist lost
0.28 ns against run 27, on a path of 16 gates in the frame builder's lane 0
whose last gates stand beside two of the frame builder's clusters. Hold at
the fast corner lost 0.014 ns, and its worst pin is now a BIST data pin of
a group-memory SRAM. Every stage after global placement ran anew around
the spares, so the repair buffers differ from run 27's.

.. code-block:: text

   setup/func/slow_1p08V_125C       1.2764 ns, u_core.u_frame_builder/g_lane[0].u_lane.in_byte[5]$_DFFE_PN0P_/Q to u_core.u_frame_builder/g_lane[0].u_lane.chain[38][7]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C        0.12389 ns, u_core.u_bist/sb_bist_a_din[5]$_DFF_PN0_/Q to u_core.u_sccc/u_sb.u_sram/A_BIST_DIN[5]
   hold/func/fast_1p32V_m40C        0.033164 ns, u_core.u_bist/gm_bist_din[8]$_DFF_PN0_/Q to u_core.u_group_formatter/u_gm0.u_sram/A_BIST_DIN[8]
   output_setup/shift/slow_1p08V_125C   11.278 ns, u_core.u_rx_main/u_fifo.g_entry[8].stored[5]$_DFF_P_/Q to ts_out_data[5]
   output_setup/capture/slow_1p08V_125C 12.156 ns, u_core.u_output_formatter/ts_out_data[5]$_DFFE_PN0P_/Q to ts_out_data[5]

The project's own checks ran on this run's netlist and parasitics, with
the partition's parasitics from a run of the sign-off command's parasitics
check alone on the partition's layout in the build folder. The clock
report and flat timing passed, and the routed report of the spares found
a clock leaf with a free load for every spare flip-flop.

.. code-block:: text

   clock_report: slow   insertion max 3.070 ns (limit 3.5), skew 0.333 ns (limit 0.7) over 6543 sinks
   clock_report: fast   insertion max 1.389 ns (limit 3.5), skew 0.183 ns (limit 0.7) over 6543 sinks
   clock_report: hold buffers 1.91% of standard-cell area (limit under 10%)
   flat_timing: PASS
   1163 of 1182 leaves can take another load
   53 of 53 with a leaf; distance median 24.2 um, largest 76.6 um

The clock report's count of 483 register clock pins that ``clk`` does not
reach includes the 53 spare flip-flops, whose clocks are tied.

The figures before and after the spares are below. The routed estimates
are those of ``make report-timing-herschelite``, on the global routes with
propagated clocks, and were taken from both layouts in the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 2fa597c, run 27)
     - After (commit 661ce44, run 30)
   * - Standard cells, routed, fill aside
     - 33,275
     - 33,419, of which 425 spare and tie cells
   * - Utilization at placement (floorplan check)
     - 53.3%, 0.575 mm2 of cells
     - 53.4%, 0.580 mm2 of cells
   * - Cell area and utilization (sign-off)
     - 606,026 um2
     - 612,307 um2, 53.7%
   * - Wire length (sign-off)
     - 2.831 m
     - 2.848 m
   * - Global route overflow, detailed route DRC
     - 1 track on 1 edge, no edge short; 0
     - 1 track on 1 edge, no edge short; 0
   * - Setup WNS, func slow, routed estimates (ns)
     - +0.955
     - +1.030
   * - Hold WNS, fast, routed estimates, shift and capture (ns)
     - +0.084
     - +0.092
   * - Setup WNS, func and bist slow, sign-off (ns)
     - +1.560
     - +1.276
   * - Setup WNS, shift and capture slow, sign-off (ns)
     - +11.22, +12.05
     - +11.28, +12.16
   * - Hold WNS, slow and fast, every mode, sign-off (ns)
     - +0.188, +0.047
     - +0.124, +0.033
   * - Clock insertion and skew, slow (own report, ns)
     - 3.158, 0.322
     - 3.070, 0.333
   * - Hold buffers over both levels (own report)
     - 2.09%
     - 1.91%

The run left out drc, lvs, power and ir, gatesim, mutants, crossings and
the rest of a whole run, so the chip with spares is not signed off. Its
main figures lie outside the 2% that the record check allows against
``runs/signoff.csv`` (setup slack 18% lower, hold slack 29% lower), so a
whole run with ``--record`` must record them anew. The current-density check,
the scan shift of the sign-off netlist, the own equivalence target, the
generated documents and the hand-off views were not run on this layout;
the scan shift ran on the placed and the final netlists and passed. No
metal-only change has been made on the layout, so the procedure of the
plan (section 12.4) is untried.
