.. ============================================================================
.. 48_release_1_4.rst : release 1.4, four RTL repairs on a new layout
.. ============================================================================

=====================================================
Run 48: release 1.4, repaired RTL at 85 and 100 MHz
=====================================================

1. Defects and repairs
======================

Release 1.3 broke four rules of the interface at its ports. Each was
repaired at its cause, and the reference model, the generated cases and
the chip bench follow the repairs.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Seen on release 1.3
     - Cause
     - Repair
   * - A frame being filled is aborted (EVENTS[1]) by an ensemble receiver
       reset, and, by requirement 1a, by a sync loss
     - A frame cut by CONTROL[2] or by a sync-marked byte inside a packet
       went on with the next packets and was encoded one packet short,
       with EVENTS 0x00 or 0x08
     - The frame builder took the receiver's abort as the loss of the
       partial packet and restored its fill; the receiver flagged an abort
       only while a packet was open
     - The receiver flags every sync loss, overflow and FIFO reset
       (``rx_fault``), and the frame builder abandons the filling frame on
       it: EVENTS[1], buffer freed, packets without PUSI ignored
   * - Each input main-service packet gives exactly one output packet
     - A packet cut in its first four bytes gave none, so the slot count
       slipped by one packet until the next mark
     - The scheduler rewound the FIFO for a packet cut before byte 4,
       where its descriptor is allocated, and did the same for a byte lost
       to overflow there
     - A packet cut before its header gets its descriptor at the cut, as a
       packet other than a placeholder, with the bytes received; a sync
       byte lost to a full FIFO gives 0x47 and 187 bytes 0xFF
   * - Output pins change only in the clk cycle after ``ts_out_clk``
       rises
     - CONTROL 0x01 or 0x08 during an output packet dropped valid and data
       2 or 3 cycles after the edge at 85 MHz, and at the edge at 100 MHz
     - The pin registers were cleared by the core reset, which asserts at
       any phase of the divider
     - The pin registers are cleared by the chip reset alone; a core reset
       empties the stage and the pins go idle at the next output phase
   * - No port accepts a transfer while the logic behind it is in reset
     - A write begun during ``rst_n`` and finished after it was carried out
     - The SPI bit counter counted from the select alone
     - The serial side stays clear after a chip reset until the select has
       been seen high on ``clk`` through a synchronizer; a transfer must
       start 60 ns or more after ``rst_n`` rises

2. Tests
========

The sign-off command allows at most twelve bench runs, and the bench has
twelve, so each new check is a directed part of an existing run. Every
part below failed on release 1.3 and passes on the repair at 85 and
100 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Failure on release 1.3
   * - soft_resets, bist
     - The output phase, ``ts_out_clk`` period and packet checks stay on
       through every core reset and BIST; a cut packet is allowed. The core
       reset is written twice, one ``clk`` cycle apart in the output phase
     - ``ts_out pins changed from 1bd to 000 outside the cycle after
       ts_out_clk rose``
   * - spi
     - A 20-column frame aborted by CONTROL[2] after its third packet, and
       one by a sync-marked byte in its packet 3
     - EVENTS 00 and 08 in place of 02 and 0a, the buffer still busy,
       FRAMES_DONE 01 after the aborted frame
   * - spi
     - Placeholder headers cut after one to four bytes between whole
       packets
     - ``4 expected packets never left``
   * - groups
     - An M/H frame with slots 0 and 2 mapped and source packet 200 cut
       after two bytes
     - packet 200 replaced by packet 201 and every later packet one late,
       EVENTS c4 in place of 44
   * - reset_chip
     - A write of SLOT_MAP_HI begun during ``rst_n`` and released after its
       12th ``spi_sclk`` edge, and a read of ID released after its 4th
     - ``register 07 reads 66, expected 00``, and ``spi_miso`` driven by the
       read (000048)
   * - lost_sync, irq_polarity
     - The regenerated case: four frames aborted by a PUSI packet, a short
       packet, a start without sync and one not 0x47, then a whole frame;
       main-service packets cut after 1 to 5 and 187 bytes
     - ``4 expected packets never left``, EVENTS 8f and FRAMES_DONE 02 in
       place of 8e and 01

The reset_chip and spi runs also started a transfer whose ``spi_cs_n`` fell
30 ns before ``rst_n`` rose and expected it to be carried out, the opposite
of the reset rule. Their transfers now start 60 ns after the release and
pass. The model's tests (102) cover a frame aborted by each fault kind,
cut main-service packets at bytes 1 to 5, 100 and 187, marks and
placeholders cut before and after byte 4, and the slot count kept in a
running M/H frame; each new test failed on the unrepaired model or on a
mutant of it. Only the lost_sync case changed among the generated cases,
and the partition's cases came out byte for byte the same.

3. Layout
=========

The chip was laid out three times from the repaired RTL, each from
synthesis, with the partition unchanged (its filled DEF byte for byte
that of release 1.3). Timing below is the routed chip on global-route
parasitics (``make report-timing-herschelite``), slow corner.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - func, 85 MHz
     - Cause of the worst path
   * - 1
     - repaired RTL
     - -35.73 ns
     - ``spi_cs_n`` into the new select synchronizer, held to the
       ``spi_sclk``-to-``clk`` bound of one core period with the select's
       45 ns input delay counted in it
   * - 2
     - the select's path bounded to one core period after its input delay
     - -0.62 ns
     - scan-data paths from ``ts_main_clk`` flops to ``spi_sclk`` flops,
       whose chains the location stitch now joined; the nearest edges of
       the two clocks left 1 ns
   * - 3
     - scan-data paths between the TS and SPI domains take the crossings'
       bound outside shift mode
     - +1.856 ns (+0.096 ns at 100 MHz)
     - frame-store reads, as in release 1.3

4. Sign-off
===========

``make signoff`` ran once, from start to end, in the working checkout at
commit ba734ab, with the layout of build 3 already in its build folder
and the sign-off command at eight threads (SIGNOFF_JOBS=8). Its build
steps rebuilt the same layout byte for byte (SHA-256 of the chip's
``final.def`` begins ``bbc88d60770e45ca``, the partition's ``filled.def``
``c9406a69eb19050d``, that of release 1.3). It took 139 minutes.

.. code-block:: text

   signoff step build-tx_model: PASS (40 s)
   signoff step build-herschelite: PASS (494 s)
   signoff step signoff-tx_model: PASS (484 s)
   signoff step signoff-herschelite: PASS (2729 s)
   signoff step signoff-tx_model_100: PASS (451 s)
   signoff step signoff-herschelite_100: PASS (2635 s)
   signoff step power-typ-tx_model: PASS (44 s)
   signoff step power-typ-herschelite: PASS (231 s)
   signoff step power-typ-tx_model_100: PASS (42 s)
   signoff step power-typ-herschelite_100: PASS (234 s)
   signoff step bist-tx_model: PASS (38 s)
   signoff step bist-herschelite: PASS (233 s)
   signoff step bist-tx_model_100: PASS (37 s)
   signoff step bist-herschelite_100: PASS (244 s)
   signoff step check-reset: PASS (1 s)
   signoff step check-clock: FAIL (4 s)
   signoff step check-flat: PASS (41 s)
   signoff step check-flat-100: PASS (44 s)
   signoff step check-current: PASS (27 s)
   signoff step check-current-100: PASS (28 s)
   signoff step check-current-bist: PASS (62 s)
   signoff step check-scan-tx_model: PASS (0 s)
   signoff step check-scan-herschelite: PASS (18 s)
   signoff step check-floorplan-tx_model: PASS (1 s)
   signoff step check-floorplan-herschelite: PASS (2 s)
   signoff step check-equiv-tx_model: PASS (11 s)
   signoff step check-equiv-herschelite: PASS (27 s)
   signoff step doc-pads: PASS (4 s)
   signoff step doc-board-timing: PASS (34 s)
   signoff step doc-board-timing-100: PASS (34 s)
   signoff step doc-clock: PASS (12 s)
   signoff step handoff: PASS (41 s)
   signoff: failed steps: check-clock
   signoff: 31 passed, 1 failed

   SIGNOFF PASS tx_model: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tx_model_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS herschelite_100: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=13.373 period_ns=11.76 setup_slack_ns=1.9893 hold_slack_ns=0.0289   (herschelite)
   figures: power_mw=15.466 period_ns=10    setup_slack_ns=0.2293 hold_slack_ns=0.0289   (herschelite_100)

Every check of the sign-off command passed at each level. The chip's worst
setup path at both grades is a frame-store read (``u_fs2`` to its output
register), as in release 1.3. The 100 MHz chip gained 0.134 ns, the 85 MHz
one 0.134 ns, and the fast hold lost 0.022 ns (+0.029 ns, a BIST data
register into the frame-store macro ``u_fs1``). Mutants: 29 of 30 and 17 of 20 in
control logic at the chip, 26 of 30 and 18 of 20 at the partition;
coverage 99.1% of lines and 98.1% of branches at the chip.

The project's clock check failed:

.. code-block:: text

   all sinks, both levels     6548   2.058  2.493  2.835  0.777     0.986  1.148  1.266  0.279
   clock_report: slow   insertion max 2.835 ns (limit 3.5), skew 0.777 ns (limit 0.7) over 6548 sinks
   clock_report: FAIL (skew slow)

The latest sinks are the BIST controller's registers on the leaves behind
its clock gate (``clknet_leaf_6_u_core_u_bist__0001_`` and its neighbours,
2.785 ns on the global routes, 2.835 ns extracted), and the earliest pin
is the frame-store macro ``u_fs3`` (2.058 ns), which leads its capture
registers by design. Release 1.3 had 0.694 ns with its latest sink at
2.809 ns. The store-lead step trims each macro's lead against the macro's
own capture registers and does not judge the tree as a whole, so the
repairs' new registers and the rebuilt tree moved the spread past the
limit without any step seeing it. The skew stays a miss of release 1.4;
no layout change was made for it in this run, because the chip would have
to be signed off again at both grades.

A trial layout, not adopted, cut the frame-store lead of both tree steps
by 0.10 ns. On the global routes the chip's own spread fell from 0.751 to
0.693 ns, but the partition's interleaver macro pins, 2.071 ns once
extracted, then set the earliest sink, so the skew over both levels would
stay near 0.77 ns. The late gated branches, the BIST controller's first
among them, have to come in by about 0.14 ns.

All other own checks passed, among them flat timing (+1.991 and +0.231 ns
setup, +0.024 ns fast hold), current density, the scan shift through all
eight chains (5,597 and 1,355 flip-flops), the reset simulation and the
equivalence of both placed netlists with their bad inputs. The regenerated
board-timing sheets, clock report and recorded figures are committed with
this run, and the regenerated pad list came out unchanged.

5. Release bars
===============

The release bars ran on the build of ``make signoff``, each in a folder of
its own: the partition's beside its chip runs, once its own runs were done,
and the chip's after it, one at a time.

.. code-block:: text

   SIGNOFF PASS tx_model: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tx_model_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS herschelite: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS herschelite_100: 31 passed; not applicable: frozen, rebuilt, faults

Each chip run took about 46 minutes at eight threads. The record check of
each compared its figures with those that ``make signoff`` recorded and
passed. The chip's four surviving mutants are an
initialization-byte range of the packet formatter, the scheduler's header
drop with all descriptors in use, a frame-store read enable of the encode
reads and a receiver FIFO entry's gate.

6. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit ba734ab with an empty HOME,
beside ``make signoff``: 17 steps passed and none failed, among them the
new step that proves the chip's placed netlist equal to the RTL with its
two bad inputs (24 s).

7. Not checked or not met
=========================

- The clock skew of 0.777 ns over the 0.7 ns limit (section 4).
- The main-service input rule of 25 MHz or more on consecutive cycles
  stays a miss of the requirements' input clock range; no RTL change was
  made for it.
- The kit's extra DRC rules were not run on this chip.
- The bench's bist run has one BIST start in traffic, so its phase check
  depends on where that start lands.
