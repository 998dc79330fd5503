.. ============================================================================
.. 40_release_1_2.rst : release 1.2 from a clean checkout
.. ============================================================================

===================
Run 40: release 1.2
===================

1. Setup
========

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of commit 538f008
whose build folder was empty at the start. It built both levels to GDS,
ran the sign-off command whole on ``tx_model`` and ``herschelite``, the
typical-corner power, the project's own checks, the pad list, board-timing
sheet, clock report and hand-off. All 18 steps passed in 69 minutes.

.. code-block:: text

   signoff step build-tx_model: PASS (73 s)
   signoff step build-herschelite: PASS (451 s)
   signoff step signoff-tx_model: PASS (413 s)
   signoff step signoff-herschelite: PASS (2764 s)
   signoff step check-clock: PASS (3 s)
   signoff step check-flat: PASS (36 s)
   signoff step handoff: PASS (37 s)
   signoff: 18 passed, 0 failed

The partition's filled DEF and GDS are byte for byte those of runs 32 to
37 (SHA-256 ``b9b5fe7ac55d8983`` and ``c1da6fefbc92a634``), since its RTL
and scripts did not change. The chip's filled DEF begins
``8fe672c89dc3b478`` and its GDS ``5b726c419254da11``.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=13.415 period_ns=11.76 setup_slack_ns=1.5384 hold_slack_ns=0.055934 ...

The chip's goals are ``bench_encode_cycles`` (11,739 against 25,500),
``die_area_um2`` and the new ``power_mw`` at most 17.9 mW. The mutants of
the chip read 29 of 30 and 16 of 20 in control logic (bars 26 and 14), and
coverage 99.18% of lines and 98.16% of branches. Every bench run passed on
the RTL, and the runs took 42 s together, over the command's guide of
40 s, because each gated clock costs simulation time. That slows the gate
simulation and the mutants and fails nothing.

.. code-block:: text

   note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

3. Figures before and after
===========================

The table below compares release 1.2 with release 1.1 (run 36).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Workload power, slow, with ``tx_model`` (mW)
     - 22.41
     - 13.42
   * - Clock network, sequential, combinational, macros, pads (mW)
     - 4.66, 8.84, 0.39, 4.60, 3.91
     - 1.74, 2.77, 0.40, 4.59, 3.91
   * - Workload power, typical, partition at its slow figure (mW)
     - 26.76
     - 15.46
   * - Setup slack, slow, chip (ns)
     - +1.276
     - +1.538
   * - Hold slack, fast, chip (ns)
     - +0.033
     - +0.056
   * - Flat, both levels, with the fill: setup and fast hold (ns)
     - +0.952, +0.040
     - +1.407, +0.051
   * - Insertion delay and skew, slow, both levels (ns)
     - 3.070, 0.333
     - 2.772, 0.423
   * - Hold buffers, share of cell area
     - 1.91%
     - 2.48%
   * - Static drop, VDD and VSS
     - 0.48%, 0.52%
     - 0.28%, 0.31%
   * - Current density, worst share of the limit
     - 0.155
     - 0.080
   * - Synthesized cells, chip
     - 24,965
     - 25,367
   * - Clock gates in the chip
     - 47
     - 92
   * - Output TS setup margin, slow (ns)
     - 6.63 (``ts_out_data[5]``)
     - 13.58 (``ts_out_data[1]``)
   * - SPI input hold margin, fast (ns)
     - 0.09 (``spi_mosi``)
     - 0.88 (``spi_mosi``)

No delay cell stands between any scan-out mux and its output pad. The
scan trace puts the IRQ_ACTIVE_LOW flip-flop on chain 3 at position 552,
with every one of the chip's 5,593 flip-flops on a chain.

.. code-block:: text

   scan_chains: PASS herschelite: 5593 scan flops, 5593 on the traced chains, 0 flops or latches without scan
   scan_chains:      CONTROL IRQ_ACTIVE_LOW: u_core.u_spi/u_registers.irq_active_low$_DFFE_PN0P_, chain 3 position 552
   clock_report: slow   insertion max 2.772 ns (limit 3.5), skew 0.423 ns (limit 0.7) over 6544 sinks
   clock_report: hold buffers 2.48% of standard-cell area (limit under 10%)
   current_density: rail VSS      worst 0.080 of its limit on TopMetal1

The spare report of the routed chip (``make report-spares``), run after
the sign-off, reads:

.. code-block:: text

   1006 of 1007 leaves can take another load
   53 of 53 with a leaf; distance median 22.7 um, largest 191.3 um

4. The pending row ``fill_parasitics``
======================================

The row was tried again with version 1.6d before this run: ``--only
parasitics,slack`` on ``signoff/tx_model.toml`` (filled DEF) and on a
scratch copy that names the DEF without fill. The three SPEF files of the
two runs are the same in size and in every line after their headers, and
both gave setup +3.108 ns and hold +0.046 ns. The row stays, and the
project's flat timing on the filled DEFs stands in.

5. Release bars
===============

``make release`` then ran the release bars on both levels, in folders of
their own, in 48 minutes. Both passed, the partition on its own bench
alone, and the record check found every figure within 2% of
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed, 0 s

6. The kit's extra DRC rules
============================

The sign-off command's drc with the kit's extra rules ran on this run's
chip GDS by ``--only drc`` on a scratch copy of ``signoff/herschelite.toml``
that differs only in ``extra_rules = true``, with an output folder of its
own, beside the release bars, in 82 minutes. It passed, with the same 807
Pad.fR markers noted and not counted.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4929 s
   note: not counted: 807 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

7. Unchecked
============

- No supply sequence of the I/O cells was simulated, and the fast-corner
  figures at the SRAM clock pins rest on the kit's -55 C views.
