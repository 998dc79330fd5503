.. ============================================================================
.. 28_tx_model_primary_bench.rst : partition release on its own bench
.. ============================================================================

================================================
Run 28: partition release on its own bench
================================================

Runs 26 and 27 left the partition's release bars failing on its mutant
score alone. At a release only the primary bench counts, and the primary
bench was the chip bench, which catches 23 of the 30 mutants and 16 of the
20 in control logic. The partition's own bench is now its primary bench
and the chip bench an extra bench, since the chip cannot show the
partition's BIST length or its done flag after a reset at its pins. The
sign-off command accepts the chip bench as an extra bench of ``tx_model``,
and it ran in the coverage and mutant checks. The release bars now pass.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 409 s
     all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
     control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   PASS  gatesim      14 of 14 items passed, 291 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run was started without ``--only``, because the sign-off
command refuses the two together (``SIGNOFF ERROR: a release runs every
check: drop --only``). The mutant check of a run without ``--release``
gave the same score for the partition's bench alone, and the chip bench
added no catch.

The partition's power was taken from the chip bench's workload run until
now. The partition bench gained a workload run that plays the traffic that
the chip's workload case presents to the partition, as the chip model
gives it, with the fixes that the partition must give. Its bytes, flags
and fixes were compared with a trace of the partition's ports, taken by a
probe in a simulation of the chip bench's workload run, and were equal.
Idle spans and ``cfg_enable`` are placed at the cycles of that trace. The
mirrored packets leave 765 cycles apart rather than 760 to 765 as in the
chip, and the partition's reset ends 39 cycles earlier, so the run is 94
cycles longer in all. The figures are below, from the sign-off command's power check on
the routed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip bench, run ``workload``
     - Partition bench, run ``workload``
   * - Total, slow corner (mW)
     - 3.7595
     - 3.7592
   * - Clock network, sequential, combinational, macros (mW)
     - 0.855, 1.856, 0.102, 0.947
     - 0.855, 1.856, 0.101, 0.947
   * - Total, typical corner (mW)
     - 4.62 (run 27)
     - 4.62
   * - Workload length (us)
     - 3,650.0
     - 3,651.1

The first release run failed the record check alone, because four figures
of the chip bench's workload run (``bench_encode_cycles`` and the three
build times) are no longer measured at this level. A whole run with
``--record`` passed and wrote the partition's figures again, without them.
The design's figure is now ``power_mw``.

The new checks were each seen to fail on a bad input. A fix value changed
in the workload case's expected list stopped the run with ``BENCH FAIL ...
fix 17 is packet 70 index 23 data f5, model gives packet 70 index 23 data
ff``. An info file without its pace line stopped ``tx_stream`` with ``case
files missing or too long``. A group start flag moved to the second packet
in the generator failed the model tests that compare the case with the
chip model's feed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Release bars
     - FAIL (mutants)
     - PASS
   * - Mutants caught at a release, all and control
     - 23 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - Line and branch coverage
     - 99.2%, 98.9%, both benches
     - 99.2%, 98.9%, partition bench alone
   * - Bench time in the design description (s)
     - 28
     - 2 (0.95 measured)
   * - Power, workload, slow (mW)
     - 3.76
     - 3.76

The six survivors change no port for any input that the interface allows
(Herschelite-MHPP bench, section 6.1). The chip's sign-off was not run
again. It counts the partition at the power of the partition's whole run,
which moved by 0.0003 mW, and its levels check needs that run to pass.
