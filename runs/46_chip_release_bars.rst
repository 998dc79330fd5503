.. ============================================================================
.. 46_chip_release_bars.rst : release bars of the chip at both grades on
..                            release 1.3's layout
.. ============================================================================

==============================================================
Run 46: the chip's release bars and extra rules, release 1.3
==============================================================

1. Setup
========

This run used run 45's release checkout and build folder: the layout,
netlists, GDS and sign-off runs of commit 70a6d6d (the chip's
``final.def`` begins ``bcfabee69396b31c``, the partition's ``filled.def``
``c9406a69eb19050d``). The checkout was moved to commit acded35, which
changes only ``signoff/herschelite.toml`` (section 2). The sign-off runs
went one at a time under the sign-off lock, with four threads each, since
one whole or release run of the chip holds 18 to 24 GB. The kit's extra
DRC rules and the parasitics trial of section 6 ran beside them without
the lock. The memory in use on the machine peaked at 40 GB of 47, with a
chip release run and the extra rules side by side.

2. The partition's run in the 85 MHz chip configuration
========================================================

The first release run of ``herschelite`` in this run passed 30 checks and
failed its record check:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 13.973, recorded as 13.331 (within 0.267)
   note: each tx_model counts with the 4.304 mW of its own run
   SIGNOFF FAIL herschelite (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The 85 MHz chip configuration named no run for its partition, while the
100 MHz one names ``build/signoff/tx_model_100/report.json``. With both
grades' partition runs under ``build/signoff``, the 85 MHz chip counted
the partition at 4.304 mW, the power of its 100 MHz run, in place of the
3.662 mW of its 85 MHz run. Run 45's whole run of the 85 MHz chip and its
typical-corner power run had started before ``tx_model_100``'s whole run
ended and counted 3.662 mW; its BIST run at 85 MHz started after it and
counted 4.304 mW. The levels check read ``build/signoff/tx_model`` in
every run.

Commit acded35 names the 85 MHz run in the configuration, and commit
9fa4a9a adds ``make check-grades``, which requires each chip configuration
to name its partition's run of its own grade and fails on two bad inputs
(the line left out, and the other grade's run named). The 85 MHz chip's
typical-corner and BIST power runs and the BIST current density were run
again:

.. code-block:: text

   signoff step power-typ-herschelite: PASS (232 s)
   signoff step bist-herschelite: PASS (227 s)
   signoff step check-current-bist: PASS (60 s)

.. list-table::
   :header-rows: 1

   * - 85 MHz chip
     - Run 45
     - Run 46
   * - Partition counted at (mW)
     - 3.662 (typical), 4.304 (BIST)
     - 3.662 in both
   * - Workload power, typical corner (mW)
     - 15.39
     - 15.39
   * - Power over the March passes (mW)
     - 53.27
     - 52.63
   * - Static drop over the March passes, VDD and VSS
     - 1.35%, 1.47%
     - 1.34%, 1.46%
   * - Current density over the March passes, worst share
     - 0.427 (VSS, TopMetal1)
     - 0.421 (VSS, TopMetal1)

The 100 MHz figures of run 45 stand, since that configuration named its
run.

3. Release bars
===============

``make release`` ran on ``herschelite`` and then on ``herschelite_100``,
each in its own folder under ``build/release``, after the runs of
section 2. The partitions' release bars of run 45 (30 checks at each
grade) stand on the same layout.

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2379 s
   PASS  mutants      2 of 2 items passed, 2608 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults
   mutants | 29 of 30 caught (3 others proved equivalent); 16 of 20 caught (2 others proved equivalent)
   coverage | 99.177 % of lines, 98.16 % of branches
   goals | 11739 (at most 25500); 1.4062e+07 (at most 1.4062e+07); 13.331 (at most 17.9)

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 2003 s
   PASS  drc          3 of 3 items passed, 2446 s
   PASS  mutants      2 of 2 items passed, 2715 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS herschelite_100: 31 passed; not applicable: frozen, rebuilt, faults
   mutants | 29 of 30 caught (3 others proved equivalent); 16 of 20 caught (2 others proved equivalent)
   levels | build/signoff/tx_model_100/report.json says PASS
   goals | 11743 (at most 25500); 1.4062e+07 (at most 1.4062e+07); 15.416 (at most 17.9)

With the partitions' release runs of run 45, the release bars have passed
at all four levels on release 1.3's layout.

The figures of both release runs equal those of run 45's whole runs:
setup +1.855 ns at 85 MHz and +0.095 ns at 100 MHz, hold +0.051 ns at the
fast corner, workload power 13.33 and 15.42 mW. The survivors are those
that the README lists.

4. The kit's extra DRC rules
============================

The sign-off command's drc with the kit's extra rules ran on release
1.3's chip GDS, one GDS for both grades, by ``--only drc`` on a scratch
copy of ``signoff/herschelite.toml`` that differs only in
``extra_rules = true``, in an output folder of its own. It passed in
80 minutes, with the same 807 Pad.fR markers noted and not counted as in
the main rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4788 s
   note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

5. Timing views of the partition
================================

The sign-off command's closing notes now say that a partition's timing
view must be written with one corner loaded, or the fast view takes the
slow corner's clock-to-output. ``flow/tx_model/views.tcl`` has written
one corner a session since the layout flow was first written. The views of this layout give
different clock-to-output tables at each corner, for example 1.767,
1.123 and 0.749 ns for the first entry of the first rising-edge arc at
the slow, typical and fast corners.

6. The pending row ``fill_parasitics`` at the chip
==================================================

The row was tried again at the chip with version 1.6d: ``--only
parasitics`` on ``signoff/herschelite.toml`` (the filled DEF, 239 MB) and
on a scratch copy that names ``final.def`` without fill (73 MB), each in
its own folder. The three SPEF files of each run have the same sizes, and
every line after the first 20 is alike; of the header lines only the
date differs. The row stays, and the project's flat timing with
the fill stands in, as at the partition in run 45.

7. Unchecked
============

- The runs of this record used run 45's build folder; run 47 is the
  ``make signoff`` of a new clean checkout.
- No supply sequence of the I/O cells was simulated, and the fast-corner
  figures at the SRAM clock pins rest on the kit's -55 C views.
- The chip's BIST power counts the partition at its own workload run, not
  at its BIST run, which the partition's ``bist-*`` step gives on its own.
