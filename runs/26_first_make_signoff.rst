.. ============================================================================
.. 26_first_make_signoff.rst : first make signoff from a clean checkout
.. ============================================================================

==========================================
Run 26: first make signoff, clean checkout
==========================================

``make signoff`` ran from a clean checkout of commit 2b0c808, with the
build folder holding the earlier stages. Both levels were rebuilt to GDS
from the committed scripts, and the chip's routed DEF came out byte for
byte that of runs 23 and 24. The whole runs of both levels then passed.

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: ... not applicable: frozen, rebuilt, faults, record

The next step, the power and IR checks at the typical corner, failed in a
way that spoiled the rest of the run. The list of checks, ``power,ir``,
stood inside a make call, whose comma cut the argument there, so each run
went without its corner setting and its own output folder. Each emptied
its level's whole-run folder, from which the project's checks, the
generated documents and the hand-off read, and the run was stopped before
those steps. The list is now held in a variable (commit f40d1a0), and
``make -n`` shows each run with its corner and folder.

The release bars were applied to the partition from the same checkout.
They fail on its mutants alone, because the partition's own bench does not
count at a release.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1016 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tx_model (not signed off): 29 passed; failed: mutants

The survivors at a release are those of run 25 and mutants 10, 11 and 18,
which change only the length of the partition's BIST and its done flag
after a reset. The chip's bench cannot see them at the pins, because the
chip's own March test runs longer and the chip ends its BIST after both.

The chip's figures of the whole run are below, against run 24. Power now
counts the partition at its own slow-corner figure of run 25 instead of
run 11's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - Verdict
     - OPEN (levels)
     - PASS
   * - Setup and hold WNS, slow and fast (ns)
     - +1.560, +0.047
     - +1.560, +0.047
   * - Static IR drop, VDD and VSS (slow)
     - 0.48% and 0.52%
     - 0.46% and 0.50%
   * - Power, workload, slow (mW)
     - 22.9
     - 22.1
