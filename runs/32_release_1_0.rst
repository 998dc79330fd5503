.. ============================================================================
.. 32_release_1_0.rst : make signoff and release bars of release 1.0
.. ============================================================================

=================================================
Run 32: release 1.0, make signoff and release bars
=================================================

``make signoff`` ran from a clean checkout of commit 3d5a004 whose build
folder started empty, and passed every step in 71 minutes. Both levels were
synthesized and laid out from the committed scripts, with the partition's
own bench as its primary bench (run 28), the chip's spare cells (run 30)
and the metal fill in each level's DEF (run 31).

.. code-block:: text

   signoff step build-tx_model: PASS (79 s)
   signoff step build-herschelite: PASS (427 s)
   signoff step signoff-tx_model: PASS (587 s)
   signoff step signoff-herschelite: PASS (2695 s)
   signoff step power-typ-tx_model: PASS (41 s)
   signoff step power-typ-herschelite: PASS (225 s)
   signoff step check-reset: PASS (1 s)
   signoff step check-clock: PASS (5 s)
   signoff step check-flat: PASS (49 s)
   signoff step check-current: PASS (29 s)
   signoff step check-scan-tx_model: PASS (1 s)
   signoff step check-scan-herschelite: PASS (17 s)
   signoff step check-floorplan-tx_model: PASS (0 s)
   signoff step check-floorplan-herschelite: PASS (2 s)
   signoff step doc-pads: PASS (4 s)
   signoff step doc-board-timing: PASS (33 s)
   signoff step doc-clock: PASS (10 s)
   signoff step handoff: PASS (40 s)
   signoff: 18 passed, 0 failed

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars were then applied to each level from the same checkout.
The partition's release ran beside the chip's whole run, as soon as the
partition's whole run had passed, and the chip's release ran alone after
the last step, in 43 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 403 s
     86.667 % (at least 85), 26 of 30 caught
     90 % (at least 70), 18 of 20 caught
     all: 86.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lvs          26 of 26 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2532 s
   PASS  mutants      2 of 2 items passed, 2575 s
     93.333 % (at least 85), 28 of 30 caught
     85 % (at least 70), 17 of 20 caught
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults

The chip's DRC marker files hold only the 807 Pad.fR markers of the kit's
pad pairs (run 29): 457 on Metal2, 94 on TopMetal2 and 64 on each of
Metal3, Metal4, Metal5 and TopMetal1. The Metal2 markers inside the
partition are gone (run 31), and the front-end, well and density files hold
none. The chip's DEF carries 2,574,168 fill shapes and the partition's
264,611.

The figures against run 27, the last whole run before the spare cells and
the fill in the DEFs, are below. Sign-off's timing leaves out the fill in
both runs (run 31). The flat timing of run 32 reads the router's
extraction of the filled DEFs, and that of run 27 sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 32
   * - Chip setup, slow, func and bist (ns)
     - +1.560
     - +1.276
   * - Chip setup, slow, shift and capture (ns)
     - +11.22, +12.05
     - +11.28, +12.16
   * - Chip hold, slow and fast, every mode (ns)
     - +0.188, +0.047
     - +0.124, +0.033
   * - ``tx_model`` setup and hold, slow and fast hold (ns)
     - +3.108, +0.224, +0.046
     - +3.108, +0.224, +0.046
   * - Flat setup, slow, func (ns)
     - +1.085
     - +0.952 (with the fill)
   * - Flat hold, slow and fast (ns)
     - +0.189, +0.046
     - +0.147, +0.040 (with the fill)
   * - Insertion delay, slow and fast (ns)
     - 3.158, 1.429
     - 3.070, 1.389
   * - Skew, slow and fast (ns)
     - 0.322, 0.169
     - 0.333, 0.183
   * - Hold buffers
     - 2.09%
     - 1.91%
   * - Chip cell area (um2), placed cells
     - 606,026, 33,275
     - 612,307, 33,419
   * - Chip power, slow and typical (mW)
     - 22.06, 26.32
     - 22.40, 26.76
   * - Chip IR drop, VDD and VSS, slow (%)
     - 0.46, 0.50
     - 0.48, 0.52
   * - Current density, worst share of the limit
     - 0.159
     - 0.155
   * - ``tx_model`` power, slow and typical (mW)
     - 3.76, 4.62
     - 3.76, 4.62
   * - Mutants, chip and ``tx_model`` at a release
     - 28 of 30 and 17 of 20; 23 of 30
     - 28 of 30 and 17 of 20; 26 of 30 and 18 of 20
   * - ``spi_mosi`` hold margin at the fast corner (ns)
     - 0.10
     - 0.09

The worst fast hold of the chip (+0.033 ns) is at an SRAM BIST mask pin,
as in run 27, and the flat timing's worst fast hold (+0.040 ns) at
``u_gm0``'s ``A_BIST_BM[2]``. The setup loss of 0.28 ns is the frame
builder's path beside two spare clusters that run 30 describes.

Not run in this record: the chip's extra DRC rules, which a release of
over 10,000 cells leaves out, and any check of the fill's coupling by the
sign-off command, whose extraction does not read it (pending row
``fill_parasitics``).
