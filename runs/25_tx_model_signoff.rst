.. ============================================================================
.. 25_tx_model_signoff.rst : partition sign-off with the new BIST checks
.. ============================================================================

=========================================
Run 25: partition sign-off, mutants met
=========================================

Run 11 left the partition OPEN on its mutant score alone: 25 of 30 mutants
caught with the chip bench and the partition's own bench, against 26. The
survivors were read one by one.

- Mutants 10 and 11 change the length of the partition's BIST, and 18 lets
  ``bist_done`` survive a reset. The specification gave no BIST length, so
  no test could see them. The interface now gives the length (10,257
  cycles from the start edge to ``bist_done``), the start, done and fail
  rules and the clear that follows, and the partition bench checks them in
  every run. A new run holds ``bist_start`` through a reset and resets the
  partition during a test.
- Mutants 2, 19 and 26 change no port for any input that the specification
  allows (a lane bit inverted on both the write and the read side, a slot
  select whose two inputs are equal at every initialization byte of a legal
  group, a write enable that the mask already holds off after reset).
- Mutant 24 keeps the datapath clock running. The interface now states
  when that clock stops, but the bench sees no port that it changes,
  because every valid bit is low while the clock would be stopped.

Each new check was seen to fail on a bad input: the hand-built netlists of
mutants 10, 11 and 18 fail it, and so do copies of the bench with a wrong
BIST length, clear length or ``in_ready`` expectation. The whole run with
``--record`` took 12 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 687 s
     all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
     control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 275 s
     drop/VDD 0.027407 % (at most 1), 0.296 mV at clkbuf_leaf_61_clk (979.18, 454.091)
   PASS  drc          3 of 3 items passed, 497 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against run 11 are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 25
   * - Mutants caught, all and control
     - 25 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Setup WNS, func, slow (ns)
     - +3.108
     - +3.108
   * - Hold WNS, slow and fast (ns)
     - +0.224, +0.046
     - +0.224, +0.046
   * - Static IR drop, VDD
     - 0.028% (typical)
     - 0.027% (slow)
   * - Power, workload (mW)
     - not read
     - 3.76 (slow)

At a release the partition's own bench does not count. The chip bench
alone then catches 23 of the 30 mutants (77%, against 85%) and 16 of the
20 in control logic. The three that only the partition bench catches (10,
11 and 18) lie in the partition's BIST, whose length the chip cannot show
at its pins, because the chip's own March test on its 2,048-word memories
lasts longer and the chip ends its BIST only after both.
