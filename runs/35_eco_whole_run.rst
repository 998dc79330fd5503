.. ============================================================================
.. 35_eco_whole_run.rst : revision 0x11 signed off whole, own checks
.. ============================================================================

=====================================================
Run 35: revision 0x11 whole, with the own checks
=====================================================

1. Setup
========

The build folder of run 34 (release 1.0's database of run 32, with the
change's layout, GDS and filled DEF) was judged whole by the change's
configuration, from a checkout of commit 005af2a. The partition's sign-off
run of run 32 was copied into the same build folder, so that the chip's
lvs and levels checks could read it. The command was at version 1.6d and
ran with ``-j 8``.

2. Whole run of the change
==========================

Thirty checks passed. The gate simulation failed from seed 2 in all twelve
runs of the final netlist, as in run 33, and the record check stopped
because ``runs/signoff.csv`` had no row for ``herschelite_eco`` yet. A
``make signoff`` writes that row with ``--record``.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  routing      6 of 6 items passed, 1904 s
   PASS  lvs          26 of 26 items passed, 2611 s
   PASS  drc          3 of 3 items passed, 2993 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  gatesim      12 of 24 items passed, 397 s
           fail final/test=irq_polarity: fails from seed2: %Error: sram_2p_1024x32.sv:113: Assertion failed in herschelite_tb.dut.u_u_tx_model.u_il0.port_conflict: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL herschelite_eco (not signed off): 30 passed; failed: gatesim, record; not applicable: rebuilt, faults

The figures equal release 1.0's, apart from the goals of the change. The
table below compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 32)
     - Revision 0x11 (this run)
   * - Setup, func and bist, slow (ns)
     - +1.276
     - +1.276
   * - Hold, slow and fast (ns)
     - +0.124, +0.033
     - +0.124, +0.033
   * - Workload power, slow (mW)
     - 22.40
     - 22.41
   * - Worst static drop
     - 0.52%
     - 0.52%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Line and branch coverage
     - 98.95%, 97.94%
     - 98.95%, 97.94%
   * - ``FIGURE encode_cycles``
     - 11,739
     - 11,739
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 24

3. Gate simulation from seed 2
==============================

Run 33 traced the failure to the two-port wrapper's port check, which
judges the first ``clk`` edge before the partition's asynchronous reset
has acted on flip-flops whose reset was low from time zero. The patched
bench now turns the design's assertions off at time zero and on after the
fourth ``clk`` edge with ``rst_n`` low (``tb/README.rst`` in the patch).
The partition's RTL and the released bench stay as they are.

The simulation of run 33's final netlist was built again from its own
command lines with the new bench, and all twelve runs passed from seed 2.
A ``--only gatesim`` run of the change's configuration on this build, with
the patch applied again, then passed.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 123 s

4. The new checks on release 1.0's netlists
===========================================

``make eco-bench-bad-netlist`` runs the gate simulation of the change's
configuration with its files pointed at release 1.0's synthesized netlist
and filled DEF, and with the bench reduced to the irq_polarity run. Both
netlists failed from all four starts, and every check of the run that
revision 0x10 cannot meet failed in each of the eight simulations. The
reset value of CONTROL bit 4 reads 0 on both revisions, so its check
passes there, as run 33 found at RTL.

.. code-block:: text

   FAIL  gatesim      0 of 2 items passed, 77 s
         8 irq_polarity: CONTROL bit 4 cleared with an event pending: irq already 1 before the write of 00 to register 02
         8 irq_polarity: CONTROL bit 4 set with an event pending: irq not 0 within 400 cycles of the write of 10 to register 02
         8 irq_polarity: CONTROL with bit 4 written 1: register 02 reads 00, expected 10 (mask ff)
         8 irq_polarity: CONTROL with bits 4 and 1 written 1: register 02 reads 02, expected 12 (mask ff)
         8 irq_polarity: VERSION: register 01 reads 10, expected 11 (mask ff)
         8 irq_polarity: event cleared with CONTROL bit 4 set: irq already 1 before the write of 04 to register 09
         8 irq_polarity: irq low with CONTROL bit 4 set and no event
         8 irq_polarity: irq missed 3 of 6 changes of CONTROL bit 4 with events set in traffic
         8 irq_polarity: irq wrong in 3 of 3 reads with events in traffic, CONTROL bit 4 1
         8 irq_polarity: irq wrong in 82 of 82 reads without events in traffic, CONTROL bit 4 1

5. Own checks on the change's layout
====================================

The project's checks read the change's sign-off run and filled DEF
(``make checks-eco check-scan-eco check-floorplan-eco``). All passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset simulation, patched RTL, four-state
     - 0 unknown samples
   * - Insertion, slow and fast (ns)
     - 3.070 and 1.389 over 6,544 sinks
   * - Skew, slow and fast (ns)
     - 0.333 and 0.183
   * - Hold buffers
     - 1.91% of standard-cell area
   * - Flat timing with the fill, every mode (ns)
     - setup +0.952, hold +0.147 slow and +0.040 fast
   * - Current density
     - worst 0.155 of the limit (TopMetal1, VSS)
   * - Scan shift
     - 8 chains of 699 flip-flops, 5,592 scan flip-flops
   * - Floorplan and scan
     - passed

The new register bit's flip-flop, ``spare_spi_0_dfrbp_0``, is off the
chains (plan, section 13). Both scan checks accept it only because
``eco/off_chain.txt`` names it, and each says so.

.. code-block:: text

   NOTE scan: 1 flops without scan accepted by the off-chain list: spare_spi_0_dfrbp_0
   NOTE scan: 52 idle spare flops (clock tied, outputs unused) left out
   PASS scan: 5592 flops, 0 without a scan input

``check-scan-eco-bad`` and ``check-floorplan-eco-bad`` failed as they must
on an emptied list, on a name that is not in the layout and on a flip-flop
that stands on a chain.

The clock report from the change's layout lists one more register clock
pin and one fewer unclocked pin. The new flip-flop appears in a group of
its own, ``(top)``, because spare cells are named at the top of the
hierarchy. The board-timing sheet compares 20,170 pin figures with the
run's reports, four more than release 1.0, and its margins are unchanged.
The hand-off of release 1.1 and of release 1.0 each collected 26 files.

6. The fill in the sign-off extraction
======================================

The pending row ``fill_parasitics`` was tried again with version 1.6d.
The partition's timing was run on its filled DEF and on a copy of the
configuration that names the DEF without fill. The three SPEF files of
each run are identical but for their header lines, and both runs gave
the same slacks. The row stays.

.. code-block:: text

   figures: period_ns=11.76 setup_slack_ns=3.1081 hold_slack_ns=0.046025 timed_endpoints=12803 exceptions=5 excepted_endpoints=0

7. Unchecked
============

- The change's own sign-off run with ``--record`` and the release bars
  were not run on this build. Both are part of release 1.1 (run 36).
- The partition was not run again. Its sign-off run and views are those
  of run 32.
