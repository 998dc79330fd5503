.. ============================================================================
.. 49_release_1_4_spread.rst : release 1.4 laid out again, tree spread bounded
.. ============================================================================

==========================================================
Run 49: release 1.4 laid out again with the spread bounded
==========================================================

1. Miss and cause
=================

Run 48 signed off release 1.4's sources but its layout missed the clock
skew limit: 0.777 ns over every register and macro clock pin of both
levels at the slow corner, against 0.7 ns. The latest pins were the BIST
controller's registers behind their clock gate (2.835 ns extracted), the
earliest the frame-store macro ``u_fs3`` (2.058 ns), which leads its
capture registers by design. The global-route hook trimmed each
frame-store lead against that macro's own capture registers, and no step
judged the spread of the whole tree, so the late branch was first seen at
sign-off.

Measured on run 48's layout before any change:

- Placement estimates at the end of the tree step read every pin 0.20 to
  0.47 ns late against the sign-off extraction, and the whole spread at
  0.80 ns.
- Global-route estimates read the pins within -0.18 to +0.08 ns of the
  extraction and the top's spread at 0.751 ns. The largest misreadings are
  the registers of the frame builder's write gate (``packet_open``,
  ``packet_offset``), 0.18 ns early, whose branch ends in
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` leaves.
- The partition's timing view gives a tree latency of 0.64 to 0.86 ns at
  its pin's slew, without derates. Its routed layout with its own
  constraints and router extraction gives 0.718 to 0.944 ns, and with the
  sign-off extraction 0.763 to 0.986 ns.

2. Change
=========

Commit 2f8e828 adds ``flow/herschelite/tree_spread.tcl`` and
``partition_clock.tcl`` and calls the bound from both tree steps; plan
section 15.3 describes it. The tree step bounds the spread on placement
estimates before its timing repair (window 0.70 ns, target 0.58 ns). The
global-route hook bounds it after the frame-store trim on the same target,
shortens a frame-store lead within 0.36 to 0.45 ns where the spread still
exceeds the target, repairs timing, and stops the layout with FLW-0840 if
the spread reads over 0.64 ns.

Five layouts were built from release 1.4's synthesis while the step was
written; each was judged at the global routes, and the last two once
routed by ``--only timing`` runs of the sign-off command and the project's
clock report on their parasitics.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - 1
     - each late branch's gate moved straight onto an earlier tree net,
       judged on its own pins only
     - moves slowed their neighbours' branches; 0.727 ns on the global
       routes, and the layout stopped with FLW-0840
   * - 2
     - a move may shift no other pin by more than 15 ps
     - no move passed: taking a branch off a net speeds that net's other
       loads by up to about 30 ps; stopped at 0.782 ns
   * - 3
     - each branch fed through a buffer of its own beside the tree net's
       driver
     - the partition's stage could not be inserted on its held trunk net
       (RSZ-3017)
   * - 4
     - tolerance 40 ps, the trunk net released for the stage
     - tree step 0.904 to 0.668 ns, global routes 0.725 to 0.615 ns;
       extracted 0.676 ns, setup +1.943 / +0.183 ns, hold +0.060 ns
   * - 5
     - target 0.54 ns on the global routes
     - leads shortened to 0.356 to 0.380 ns, global routes 0.617 ns;
       extracted 0.681 ns, setup +1.924 / +0.164 ns, hold +0.031 ns, so
       not kept

Build 4's scripts are those of commit 2f8e828. In the kept layout the
bound moved eleven branches through buffers of their own (the BIST
controller's control gate, eight other gates and two leaf buffers) and put
one ``sg13g2_buf_8`` stage in front of the partition's branch buffer;
the frame-store leads read 0.378 to 0.431 ns on the global routes.

3. Sign-off
===========

``make signoff`` ran once, from start to end, in the working checkout at
commit c1d9e9c (the sources of release 1.4, commit ba734ab, with the
bound), with the sign-off command at eight threads. Its build steps built
the partition byte for byte as before (SHA-256 of its ``filled.def``
begins ``c9406a69eb19050d``) and the chip as build 4 (``final.def``
begins ``559c434a3f20be86``). All 32 steps passed.

.. code-block:: text

   signoff step build-tx_model: PASS (96 s)
   signoff step build-herschelite: PASS (682 s)
   signoff step signoff-tx_model: PASS (609 s)
   signoff step signoff-herschelite: PASS (2933 s)
   signoff step signoff-tx_model_100: PASS (467 s)
   signoff step signoff-herschelite_100: PASS (2653 s)
   signoff step power-typ-tx_model: PASS (58 s)
   signoff step power-typ-herschelite: PASS (254 s)
   signoff step power-typ-tx_model_100: PASS (42 s)
   signoff step power-typ-herschelite_100: PASS (237 s)
   signoff step bist-tx_model: PASS (37 s)
   signoff step bist-herschelite: PASS (232 s)
   signoff step bist-tx_model_100: PASS (42 s)
   signoff step bist-herschelite_100: PASS (241 s)
   signoff step check-reset: PASS (1 s)
   signoff step check-clock: PASS (3 s)
   signoff step check-flat: PASS (41 s)
   signoff step check-flat-100: PASS (45 s)
   signoff step check-current: PASS (33 s)
   signoff step check-current-100: PASS (28 s)
   signoff step check-current-bist: PASS (61 s)
   signoff step check-scan-tx_model: PASS (1 s)
   signoff step check-scan-herschelite: PASS (16 s)
   signoff step check-floorplan-tx_model: PASS (1 s)
   signoff step check-floorplan-herschelite: PASS (2 s)
   signoff step check-equiv-tx_model: PASS (11 s)
   signoff step check-equiv-herschelite: PASS (28 s)
   signoff step doc-pads: PASS (5 s)
   signoff step doc-board-timing: PASS (35 s)
   signoff step doc-board-timing-100: PASS (31 s)
   signoff step doc-clock: PASS (10 s)
   signoff step handoff: PASS (37 s)
   signoff: 32 passed, 0 failed

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tx_model_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite_100: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=13.535 period_ns=11.76 setup_slack_ns=1.9431 hold_slack_ns=0.059969   (herschelite)
   figures: power_mw=15.656 period_ns=10    setup_slack_ns=0.18311 hold_slack_ns=0.059969  (herschelite_100)

The project's clock check:

.. code-block:: text

   all sinks, both levels     6548   2.038  2.488  2.714  0.676     0.975  1.136  1.227  0.253
   clock_report: slow   insertion max 2.714 ns (limit 3.5), skew 0.676 ns (limit 0.7) over 6548 sinks
   clock_report: fast   insertion max 1.227 ns (limit 3.5), skew 0.253 ns (limit 0.7) over 6548 sinks
   clock_report: hold buffers 1.91% of standard-cell area (limit under 10%)
   clock_report: PASS

The earliest pin is the frame-store macro ``u_fs3`` (2.038 ns), then
``u_fs2``, ``u_fs0``, ``u_fs1`` and the partition's interleaver
macros (2.139 and 2.165 ns); the latest are the frame builder's write-gate
registers (2.714 ns), which the global routes read at 2.541 ns, and the
second lane's request registers (2.708 ns). The limit is met by 24 ps.

Other figures against run 48: setup +1.943 ns at 85 MHz (was +1.989) and
+0.183 ns at 100 MHz (+0.229), both a frame-store read (``u_fs2``);
fast hold +0.060 ns (+0.029); workload power 13.54 and 15.66 mW (13.37 and
15.47), of which the chip's clock network 1.96 and 2.28 mW (1.79 and 2.08)
with the twelve new clock buffers; flat timing with the fill +1.949 and
+0.189 ns setup, +0.024 ns fast hold; static drop 0.29% and 0.31% (85 MHz),
0.33% and 0.36% (100 MHz), at-speed BIST 1.31% and 1.39%, 1.48% and
1.57%; current density 0.119 and 0.140 of the limit (BIST 0.416 and
0.471); ``irq`` and ``status`` setup margin 2.62 and 0.86 ns, hold
2.57 ns; mutants 29 of 30 and 17 of 20, coverage 99.15% of lines and
98.08% of branches at the chip. Typical-corner power 15.63 and 18.08 mW
with the partition at its slow figure, its own typical 4.50 and 5.30 mW.
The board-timing sheets, the clock report, the recorded figures and the
layout picture are regenerated from this build.

``make report-spares`` on the routed chip, run after the release bars:

.. code-block:: text

   973 of 974 leaves can take another load
   55 of 55 with a leaf; distance median 28.7 um, largest 330.4 um

Of the 55 spare flip-flops, 44 find their nearest free leaf behind a
clock gate, eight on the ungated ``clk`` tree and three on the tree behind
the ensemble clock's mux.

4. Release bars
===============

The partition's release bars ran beside ``make signoff`` on the same,
unchanged partition layout, each in a folder of its own, and the chip's
after ``make signoff``'s last sign-off run, one at a time:

.. code-block:: text

   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tx_model_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS herschelite_100: 31 passed; not applicable: frozen, rebuilt, faults

The record check of each chip run compared its figures with those that
``make signoff`` recorded, and passed.

5. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit c1d9e9c with an empty HOME,
beside ``make signoff``: 17 steps passed and none failed.

6. The pending row ``fill_parasitics``
======================================

Tried again with version 1.6d: ``--only timing`` on ``signoff/tx_model.toml``
(filled DEF) and on a scratch copy naming the DEF without fill. The three
SPEF files differ in no line but their headers, and both runs gave setup
+3.350 and hold +0.019 ns. The row stays.

7. Not checked or not met
=========================

- The skew is met by 24 ps. The global routes read the whole spread about
  0.06 ns short of the sign-off extraction and the write gate's branch
  0.18 ns early, so the bound's target of 0.58 ns there and its stop at
  0.64 ns rest on estimates; the project's clock check on the extracted
  layout is the judge. The bound does not see the detailed router's
  effect on a branch.
- The partition's branch takes one stage only: a second bound, after a
  frame-store lead is shortened, tries a stage in front of the first and
  found none that moved no other pin, so the partition's pin stayed at
  2.029 ns on the global routes against the top's earliest at 2.053 ns.
- The main-service input range miss, the dropped header with all four
  descriptors in use, the bist run's position-dependent phase check, the
  chip equivalence in functional mode only, the kit's extra DRC rules not
  run on this chip, the 807 Pad.fR markers, the -55 C SRAM estimates and
  the absent pattern generation stand as in run 48.
