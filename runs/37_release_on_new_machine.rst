.. ============================================================================
.. 37_release_on_new_machine.rst : both releases rebuilt on a new machine
.. ============================================================================

=============================================
Run 37: both releases rebuilt on a new machine
=============================================

1. Setup
========

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of commit cbc0346,
whose design, scripts and configurations are those of release 1.1 (commit
9426263), on a new machine with an empty build folder. The tools had the
versions of ``tools/README.rst`` and the sign-off command was at version
1.6d. All 32 steps passed in 113 minutes.

.. code-block:: text

   signoff step build-tx_model: PASS (70 s)
   signoff step build-herschelite: PASS (406 s)
   signoff step signoff-tx_model: PASS (340 s)
   signoff step signoff-herschelite: PASS (2421 s)
   signoff step build-eco: PASS (322 s)
   signoff step signoff-herschelite_eco: PASS (2385 s)
   signoff: 32 passed, 0 failed

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS herschelite_eco: 31 passed; not applicable: rebuilt, faults, record

Every figure equals run 36's: the ``--record`` steps left
``runs/signoff.csv`` unchanged, and the regenerated board-timing sheet and
clock report in ``doc/`` are byte for byte the committed ones. Setup at the
slow corner is +1.276 ns on both chip layouts and +3.108 ns on
``tx_model``; hold at the fast corner is +0.033 ns and +0.046 ns;
``FIGURE encode_cycles`` is 11,739. The ECO goals again read 0 cells
added, removed, moved or resized and 24 nets rerouted, and the frozen check
0 changes on every held layer.

The layouts of this run, by the first 16 hex digits of their SHA-256, so
that a later build can be compared with them:

.. code-block:: text

   b9b5fe7ac55d8983 build/tx_model/filled.def
   3f183c4e9a315693 build/herschelite/filled.def
   122a3a7188b42743 build/eco/layout/filled.def
   c1da6fefbc92a634 build/tx_model/final.gds
   c2c26817d2de474d build/herschelite/final.gds
   4e9e1e78efbf89b5 build/eco/layout/final.gds

3. The partition's timing views, one corner a session
=====================================================

With several corners loaded in one session, a partition's fast view takes
the slow corner's clock-to-output and hides hold misses at the chip. The
``views-tx_model`` rule writes each view in a session of its own
(``flow/tx_model/views.tcl``), and so does ``make handoff`` for the chip's
views. The rising-edge ``cell_rise`` table values of the three views written
in this run were read and differ by corner as they should:

.. code-block:: text

   view   values   min (ns)   max (ns)
   fast     2277     0.558      2.062
   typ      1694     0.829      3.095
   slow     1666     1.308      4.789

4. The kit's extra DRC rules on the chip
========================================

The chip configurations set ``extra_rules = false``, as a release of over
10,000 cells does. The sign-off command's drc was run once with the extra
rules, by ``--only drc`` on a scratch copy of ``signoff/herschelite.toml``
that differs only in ``extra_rules = true``, with an output folder of its
own, on release 1.0's layout of this run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4075 s
   note: black boxes, not checked inside: tx_model (passed in build/signoff/tx_model/report.json)
   note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell

Of the extra rule groups, one marker file held one marker, M5.d (Metal5
area) on a Via4 landing at (2368.2, 976.1) um, inside the partition's
outline; the command does not count it, since the partition is judged by
its own run. In the partition's GDS that landing ends a Metal5 wire 265 um
long. The partition's own sign-off runs the extra rules (it has under
10,000 cells), and its marker files held none. The extra rules were not run
on release 1.1's layout, whose change is on Metal1 to Metal4 in the top
level only.

5. The pending row ``fill_parasitics``
======================================

The row was tried again with version 1.6d on this machine: ``--only timing``
on ``signoff/tx_model.toml`` (filled DEF) and on a scratch copy that names
the DEF without fill. The three SPEF files of the two runs differ in no
line but their headers, and both gave the same slacks. The row stays.

.. code-block:: text

   figures: period_ns=11.76 setup_slack_ns=3.1081 hold_slack_ns=0.046025 timed_endpoints=12803 exceptions=5 excepted_endpoints=0

6. Unchecked
============

- The release bars were not run in this run; they passed in run 36
  (``tx_model`` and ``herschelite_eco``) and run 32 (both levels of
  release 1.0).
- The kit's extra DRC rules were not run on release 1.1's layout.
- The nets_rerouted goal's own list of nets was not read: the report gives
  only the count.
