.. ============================================================================
.. 27_release.rst : make signoff end to end and the release bars
.. ============================================================================

=============================================
Run 27: make signoff end to end, release bars
=============================================

``make signoff`` ran from a clean checkout of commit f40d1a0, with the
build folder holding the earlier stages, and passed every step in 87
minutes. Both levels were rebuilt to GDS from the committed scripts, and
the routed DEF of the chip came out byte for byte that of runs 23 to 26.

.. code-block:: text

   signoff step build-tx_model: PASS (61 s)
   signoff step build-herschelite: PASS (595 s)
   signoff step signoff-tx_model: PASS (678 s)
   signoff step signoff-herschelite: PASS (3353 s)
   signoff step power-typ-tx_model: PASS (76 s)
   signoff step power-typ-herschelite: PASS (252 s)
   signoff step check-reset: PASS (2 s)
   signoff step check-clock: PASS (5 s)
   signoff step check-flat: PASS (18 s)
   signoff step check-current: PASS (35 s)
   signoff step check-scan-tx_model: PASS (1 s)
   signoff step check-scan-herschelite: PASS (27 s)
   signoff step check-floorplan-tx_model: PASS (1 s)
   signoff step check-floorplan-herschelite: PASS (2 s)
   signoff step doc-pads: PASS (6 s)
   signoff step doc-board-timing: PASS (50 s)
   signoff step doc-clock: PASS (14 s)
   signoff step handoff: PASS (53 s)
   signoff: 18 passed, 0 failed

The whole runs of the sign-off command, with ``--record``, passed at both
levels, in func, shift, bist and capture at every corner.

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record

The hand-off holds 26 files. Its manifest marks the commit as modified,
because the document steps had rewritten the board-timing sheet and the
record had rewritten ``runs/signoff.csv`` before it was written. The
manifest now leaves ``doc/`` and ``runs/`` out of that test.

The release bars were then applied to each level. At ``tx_model`` they
fail on its mutants alone, as in run 26, since the partition's own bench
does not count at a release (run 26 has the report's lines). A release run
of the chip from commit 2b0c808, started beside the whole run of this
``make signoff``, was killed by the kernel for want of memory after 43
minutes, with every check up to then passed. The chip's release run from
commit f40d1a0 then ran alone and passed in 60 minutes.

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 2953 s
   PASS  drc          3 of 3 items passed, 3596 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults

The main figures of the run are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``herschelite``
     - ``tx_model``
   * - Setup WNS, slow, every mode (ns)
     - +1.560
     - +3.108
   * - Hold WNS, slow and fast, every mode (ns)
     - +0.188, +0.047
     - +0.224, +0.046
   * - Static IR drop at the slow corner, VDD and VSS
     - 0.46%, 0.50%
     - 0.027%, 0.023%
   * - Power, workload, slow and typical (mW)
     - 22.06, 26.32
     - 3.76, 4.62
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Line and branch coverage
     - 99.0%, 97.9%
     - 99.2%, 98.9%
   * - Clock insertion and skew over both levels, slow (own report)
     - 3.158 ns, 0.322 ns
     -
   * - Hold buffers over both levels (own report)
     - 2.09%
     -
   * - Current density, worst of the limit (own check)
     - 0.159
     - 0.056
