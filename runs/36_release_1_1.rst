.. ============================================================================
.. 36_release_1_1.rst : release 1.1 from a clean checkout
.. ============================================================================

=====================================
Run 36: release 1.1
=====================================

1. Setup
========

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of commit 9426263
whose build folder was empty at the start. It built release 1.0 and then
revision 0x11 on release 1.0's routed database, and ran the sign-off
command whole on ``tx_model``, ``herschelite`` and ``herschelite_eco``. All
32 steps passed in 142 minutes.

.. code-block:: text

   signoff step signoff-tx_model: PASS (454 s)
   signoff step signoff-herschelite: PASS (3015 s)
   signoff step handoff-1.0: PASS (51 s)
   signoff step build-eco: PASS (484 s)
   signoff step signoff-herschelite_eco: PASS (2910 s)
   signoff step check-scan-eco: PASS (16 s)
   signoff step eco-bench-bad-netlist: PASS (54 s)
   signoff step handoff: PASS (40 s)
   signoff: 32 passed, 0 failed

Both layouts are byte-identical to those of earlier runs: release 1.0's
filled DEF equals run 32's, and the change's filled DEF equals run 35's.
The ECO script chose the same seven spare cells, clock leaf and reset net
as in runs 33 to 35.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  frozen       9 of 9 items passed, 479 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS herschelite_eco: 31 passed; not applicable: rebuilt, faults, record

The ``--record`` of the change's run wrote its rows into
``runs/signoff.csv``. Release 1.0's rows are unchanged.

The table below gives the change's figures. Each equals release 1.0's
where both have it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``herschelite_eco``
   * - Setup, func and bist, slow (ns)
     - +1.276
   * - Hold, slow and fast (ns)
     - +0.124, +0.033
   * - Workload power, slow and typical (mW)
     - 22.41, 26.76
   * - Static drop, VDD and VSS
     - 0.48%, 0.52%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
   * - Line and branch coverage
     - 98.95%, 97.94%
   * - ``FIGURE encode_cycles``
     - 11,739
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 24
   * - DRC markers counted
     - 0 (591 rules with density; 807 Pad.fR noted)

3. Own checks on the change's layout
====================================

Every own check of the change passed, with the figures of run 35.

.. code-block:: text

   reset_sim: PASS (0 unknown samples)
   clock_report: slow   insertion max 3.070 ns (limit 3.5), skew 0.333 ns (limit 0.7) over 6544 sinks
   clock_report: fast   insertion max 1.389 ns (limit 3.5), skew 0.183 ns (limit 0.7) over 6544 sinks
   clock_report: hold buffers 1.91% of standard-cell area (limit under 10%)
   func     slow     setup      0.952      0.000  ts_out_clk
   func     fast     hold       0.040      0.000  u_core.u_group_formatter/u_gm0.u_sram/A_BIST_BM[2]
   current_density: rail VSS      worst 0.155 of its limit on TopMetal1
   NOTE scan: 1 flops without scan accepted by the off-chain list: spare_spi_0_dfrbp_0
   PASS scan: 5592 flops, 0 without a scan input

The patched bench failed on the released register file in the spi,
test_mode and irq_polarity runs, and the irq_polarity run failed on release
1.0's synthesized and final netlists from all four starts, with the same
ten checks as in run 35. The board-timing sheet and clock report in
``doc/`` were written from the change's run, and the hand-offs of both
releases collected 26 files each.

4. Release bars
===============

``make release RELEASE_CONFIGS=tx_model`` ran beside the chip steps, with a
lock of its own, and ``make release RELEASE_CONFIGS=herschelite_eco`` ran
alone after the ``make signoff``, both in the same checkout and build
folder.

.. code-block:: text

   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS herschelite_eco: 32 passed; not applicable: rebuilt, faults

5. Unchecked
============

- The kit's extra DRC rules were not run on either chip layout, which a
  release of over 10,000 cells leaves out.
- Release 1.0's release bars were not run again here. They passed in run
  32 on the same layouts.
