.. ============================================================================
.. 47_make_signoff_1_3.rst : make signoff of release 1.3 in one invocation
.. ============================================================================

================================================================
Run 47: make signoff of release 1.3 from a clean checkout
================================================================

1. Setup
========

``make signoff`` ran once, from start to end, on a clean checkout of
commit 9fa4a9a whose build folder was empty at the start, with the
sign-off command at four threads. Its sign-off runs waited on the
machine's sign-off lock while run 46's release run of ``herschelite_100``
held it, about 29 minutes at ``signoff-tx_model``; the run took
171 minutes in all.

2. Steps
========

.. code-block:: text

   signoff step build-tx_model: PASS (66 s)
   signoff step build-herschelite: PASS (439 s)
   signoff step signoff-tx_model: PASS (2508 s)          (about 29 minutes of it waiting on the lock)
   signoff step signoff-herschelite: PASS (2608 s)
   signoff step signoff-tx_model_100: PASS (642 s)
   signoff step signoff-herschelite_100: PASS (2698 s)
   signoff step power-typ-tx_model: PASS (36 s)
   signoff step power-typ-herschelite: PASS (195 s)
   signoff step power-typ-tx_model_100: PASS (35 s)
   signoff step power-typ-herschelite_100: PASS (194 s)
   signoff step bist-tx_model: PASS (32 s)
   signoff step bist-herschelite: PASS (194 s)
   signoff step bist-tx_model_100: PASS (38 s)
   signoff step bist-herschelite_100: PASS (225 s)
   signoff step check-reset: PASS (1 s)
   signoff step check-clock: PASS (3 s)
   signoff step check-flat: PASS (37 s)
   signoff step check-flat-100: PASS (36 s)
   signoff step check-current: PASS (26 s)
   signoff step check-current-100: PASS (26 s)
   signoff step check-current-bist: PASS (53 s)
   signoff step check-scan-tx_model: PASS (1 s)
   signoff step check-scan-herschelite: PASS (15 s)
   signoff step check-floorplan-tx_model: PASS (1 s)
   signoff step check-floorplan-herschelite: PASS (2 s)
   signoff step doc-pads: PASS (3 s)
   signoff step doc-board-timing: PASS (33 s)
   signoff step doc-board-timing-100: PASS (34 s)
   signoff step doc-clock: PASS (12 s)
   signoff step handoff: PASS (42 s)
   signoff: 30 passed, 0 failed

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tx_model_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite_100: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Result
=========

The layout came out byte for byte that of runs 45 and 46: the SHA-256 of
the chip's ``final.def`` begins ``bcfabee69396b31c`` and that of the
partition's ``filled.def`` ``c9406a69eb19050d``. The figures equal
theirs: workload power 13.33 mW (85 MHz) and 15.42 mW (100 MHz), setup
+1.855 and +0.095 ns at the chip and +3.350 and +1.590 ns at the
partition, hold +0.051 ns (chip) and +0.019 ns (partition) at the fast
corner. Every chip run at 85 MHz counted the partition at its 85 MHz run
(3.662 mW), and the 85 MHz BIST run gave 52.6 mW and 1.46% of drop on VSS,
as in run 46. The regenerated pad list, board-timing sheets, clock report
and the recorded figures in ``runs/signoff.csv`` equal the committed
files: the checkout had no change after the run.

The release bars were not run again on this build; they passed in runs 45
(partitions) and 46 (chip) on the same layout.
