.. ============================================================================
.. integration.rst : board and chip integration of the part
.. ============================================================================

====================================
Herschelite-MHPP integration notes
====================================

1. Design
=========

Herschelite-MHPP sits between the transport-stream sources of a
single-frequency network and its exciters. It takes a main-service stream
and an M/H ensemble stream, is configured over SPI, and sends the merged
19.39 Mb/s stream to the exciters on ``ts_out_*`` with ``frame_pulse`` at
each M/H frame start. The part is a 64-pin QFN whose pins are listed in the
pad list (Herschelite-MHPP pad list, section 1). Section 6 gives what a
chip integrator needs to place the hardened transmitter model,
``tx_model``, as a hard block.

The ports, registers and resets are specified in the interface document
(Herschelite-MHPP interface). The board timing budgets are those of the
plan (Herschelite-MHPP M/H preprocessor, section 6).

2. Supplies and reset
=====================

The supplies are listed below with the corners at which the sign-off
checks the chip. The I/O cells run from IOVDD at their bond side and from
VDD at their core side, so every signal pin has IOVDD levels.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Sign-off corners
   * - VDD, VSS
     - six of each, at least one of each on every side
     - 1.2 V
     - 1.08 V at 125 °C, 1.20 V at 25 °C, 1.32 V at -40 °C
   * - IOVDD, IOVSS
     - four of each, one of each on every side
     - 3.3 V
     - 3.0 V at 125 °C, 3.3 V at 25 °C, 3.6 V at -40 °C

The board brings the part up as follows.

1. VDD and IOVDD are applied with ``rst_n`` held low, and ``test_mode`` and
   ``scan_en`` tied low. The design assumes no order between the two
   supplies. No supply sequence of the kit's I/O cells was found or
   simulated.
2. ``clk`` (85 or 100 MHz), ``ts_main_clk`` and ``ts_ens_clk`` are started before
   ``rst_n`` rises. Each receiver takes bytes from the fifth rising edge of
   its own clock after ``rst_n`` rises, so a receiver whose clock is
   stopped stays in reset.
3. ``rst_n`` is released. ``ts_out_clk`` starts with the release. The SPI
   port ignores a transfer under way while ``rst_n`` is low, up to the rise
   of ``spi_cs_n``, and takes a transfer whose ``spi_cs_n`` falls 60 ns or
   more after ``rst_n`` rises.
4. COLUMNS, PARITY, RATES, SLOT_MAP_LO, SLOT_MAP_HI and IRQ_MASK are
   written. COLUMNS, PARITY and RATES apply from the next PUSI packet of the
   ensemble stream, and the slot map from the next slot. A board with an
   active-low interrupt input writes CONTROL with bit 4 set before them
   (section 2.1).
5. Both streams are started, and the first frame-start mark is held back as
   section 3 gives.

Setting CONTROL bit 0 holds the core datapath, the transmitter model with
it, in reset until the bit is cleared, and the read-write registers and
EVENTS keep their values.
Bits 1 and 2 hold one receiver each and leave the model running
(Herschelite-MHPP interface, section 6).

2.1 Interrupt line
------------------

``irq`` is an output pad that drives the line whenever the chip is
powered. It is active high after every reset. Revision 0x11 (VERSION reads
0x11) can make it active low with CONTROL bit 4 (Herschelite-MHPP
interface, section 4.2), and the board's use of the line depends on its
interrupt input, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Interrupt input
     - Revision
     - CONTROL bit 4
     - Line before the first CONTROL write
   * - active high
     - 0x10 or 0x11
     - 0
     - low, not asserted
   * - active low
     - 0x11
     - 1
     - low, read as asserted

An active-low input sees the interrupt asserted from power-up through reset
until software has set CONTROL bit 4, with no event behind it. The board
must therefore keep that interrupt masked in its controller until CONTROL
has been written with bit 4 set and read back, and clear any interrupt that
the controller latched meanwhile. A pull-up on the line sets its level only
while the pad does not drive it, that is before the supplies are up, so it
cannot replace the mask. The line is low again whenever ``rst_n`` is
asserted, and the same sequence then applies after its release.

Every later write of CONTROL must keep bit 4 set, the soft resets and BIST
start included, or the line falls to its asserted level for as long as the
bit is clear.

3. Streams
==========

The sources must keep the rules below, which the interface sets
(Herschelite-MHPP interface, sections 2.1 and 5). A reset here ends with the
release of ``rst_n``, the clearing of CONTROL bit 0 or the end of BIST.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - Main-service packet starts
     - at least 752 ``clk`` cycles apart (8.84 us)
     - One output packet takes 188 ``ts_out_clk`` periods, and the 64-byte
       main FIFO would overflow
   * - Bytes of a main-service packet
     - on consecutive ``ts_main_clk`` cycles of 25 MHz or more
     - A passed packet is sent on while it still arrives
   * - First frame-start mark
     - at least 13 us after a reset
     - The model clears its memories for 1,030 ``clk`` cycles (12.1 us) and
       ignores a mark meanwhile
   * - Later marks
     - exactly one M/H frame (12,480 packets) after the previous mark
     - Fields and the exciters' interleaver stay aligned

A mark that falls in the clearing window is sent as a null packet and does
not start a frame. The M/H frame then starts at the next mark.

4. Exciters after a model reset
===============================

The transmitter model predicts the exciters' trellis states, so its state
must match theirs. After every reset it clears its interleaver memories and
trellis state and starts at the next M/H frame, whose packet 0 is the first
one sent with ``frame_pulse`` high after the reset. Every exciter of the
network must clear its own byte interleaver and trellis encoders at that
same field, or the difference never dies out (Herschelite-MHPP design
review, section 3, case 14). This applies after ``rst_n``, after CONTROL
bit 0 and after every BIST.

The chip cannot enforce or observe this rule. It is an open rule of the
system, which the board and the exciters' control must keep, and no test of
the project covers it.

5. Test access
==============

5.1 Pins by test use
--------------------

The pin settings of each use are listed below. Shift and capture are timed
with the tester budgets of the plan (Herschelite-MHPP M/H preprocessor,
section 6), and the other uses with the board budgets.

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk`` period
     - Stimulus
     - Response
   * - Functional
     - 0
     - 0
     - high
     - 11.76 ns, or 10.0 ns in the 100 MHz grade
     - TS inputs, SPI
     - ``ts_out_*``, ``frame_pulse``, SPI, ``irq``, ``status``
   * - Scan shift
     - 1
     - 1
     - high
     - 50 ns
     - ``ts_main_data[7:0]``
     - ``ts_out_data[7:0]``
   * - Scan capture
     - 1
     - 0
     - high
     - 50 ns
     - loaded chains
     - captured into the chains
   * - BIST
     - 0
     - 0
     - high
     - 11.76 ns, or 10.0 ns in the 100 MHz grade
     - SPI write of CONTROL bit 3
     - STATUS bits 6 and 7, EVENTS bit 5, ``irq``

5.2 Scan
--------

The chip has eight scan chains, from ``ts_main_data[n]`` to
``ts_out_data[n]``. Chains 0 and 1 also run through the two chains of
``tx_model``. The scan trace of release 1.2 counts 700 chip flops in
chains 0 to 6 and 693 in chain 7, and 678 and 677 partition flops in chains
0 and 1, so those two are 1,378 and 1,377 flops long and a full load takes
1,378 shift cycles. Every flip-flop of both levels is on a chain.

In ``test_mode`` the three input clocks are replaced by ``clk``, every
synchronized reset follows ``rst_n`` directly, and ``spi_cs_n`` and the
soft-reset bits are gated off. ``rst_n`` must therefore stay high through
shift and capture, because a low level resets every domain at once. A test
runs as follows.

1. ``test_mode`` is set to 1 and ``rst_n`` held high.
2. ``scan_en`` is set to 1 and the chains are loaded with 1,378 ``clk``
   cycles at 50 ns, the data sampled on the rising edge.
3. ``scan_en`` is set to 0 while ``clk`` is low, and ``clk`` is pulsed for
   the capture.
4. ``scan_en`` is set to 1 again and the chains are unloaded on
   ``ts_out_data[7:0]`` while the next pattern is loaded.

Capture is timed at 50 ns with every domain on ``clk``. In the project's
flat timing of both levels (run 23) its worst hold was +0.189 ns at the
slow corner and +0.046 ns at the fast corner.

Every clock gate takes ``scan_en`` as its test enable, so all registers
are clocked while the chains shift. During the capture pulse ``scan_en`` is
low and each gate follows its functional enable, so a register whose gate
is closed keeps its loaded value, and pattern generation must model the
gates' latches and enables as the netlist gives them.

5.3 Memory BIST
---------------

BIST runs in functional mode and is started by writing 0x08 to CONTROL over
SPI, or 0x18 where CONTROL bit 4 is in use (section 2.1). STATUS bit 6 reads
1 from that write on. The test takes 30,775 or 30,776 ``clk`` cycles (362 us
at 85 MHz) from the 24th rising ``spi_sclk`` edge of the write to the setting
of EVENTS bit 5. While the test runs, the receivers, the core datapath
and ``tx_model`` are held in reset, TS bytes are ignored and
``ts_out_valid`` stays low. The registers stay accessible, so STATUS and
EVENTS can be polled. The transmitter model tests its own two SRAMs in the
same time.

At the end EVENTS bit 5 is set, which drives ``irq`` when IRQ_MASK bit 5 is
set, STATUS bit 6 returns to 0 and STATUS bit 7 gives the result (1 for a
failed test). Every memory then holds zero, and the datapath starts as after
a reset, so the 13 us rule of section 3 and the exciter rule of section 4
both apply.

6. Partition as a hard block
============================

6.1 Abstract and timing views
-----------------------------

``tx_model`` is delivered as an abstract LEF (``tx_model.lef``), its GDS and
one Liberty timing view a corner. The abstract is a CLASS BLOCK of
1020.48 x 1251.18 um. Its 61 signal pins stand on the west and north edges,
40 on Metal3 and 21 on Metal4, and every input pin carries 2.0 um2 of antenna
diode diffusion (run 11). The ``clk`` pin is on the west edge at
y = 645.5 um. The whole outline is obstructed from Metal1 to TopMetal1, so a
chip routes over the block on TopMetal2 only.

The views and their clock latency are listed below. The latency is the
view's clock-tree path from the ``clk`` pin to the partition's registers,
earliest to latest, at an input slew of 0.1 ns. Each further 0.1 ns of slew
at the pin adds 0.02 ns (fast) to 0.04 ns (slow). The mean arrival at the
registers is that of the partition's sign-off in run 11.

.. list-table::
   :header-rows: 1

   * - View
     - Supply, temperature
     - Clock latency (ns)
     - Mean register arrival (ns)
   * - ``tx_model_slow_1p08V_125C.lib``
     - 1.08 V, 125 °C
     - 0.669 to 0.839
     - 0.851
   * - ``tx_model_typ_1p20V_25C.lib``
     - 1.20 V, 25 °C
     - 0.444 to 0.561
     - 0.544
   * - ``tx_model_fast_1p32V_m40C.lib``
     - 1.32 V, -40 °C
     - 0.311 to 0.392
     - 0.368

The views are written from the routed partition with its extracted
parasitics, with ``test_mode`` held low, ``scan_en`` free and no driving cell
on the inputs. The plan budgets 1.0 ns inside the partition and 0.6 ns of
top-level tree to its pin (Herschelite-MHPP M/H preprocessor, section 8).
The chip's tree balances the partition's registers against its own by
choosing the tree net that feeds the ``clk`` pin.

6.2 Port budgets
----------------

Every port is timed against the mean clock arrival at the partition's
registers, with 0.35 ns of setup and 0.05 ns of hold uncertainty and 5%
derates on cells and nets. The budgets below are those of the partition's
constraints, where T is the ``clk`` period (11.76 ns in the functional and
BIST modes at 85 MHz, 10.0 ns at 100 MHz, 50 ns in shift).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - At 85 MHz
     - At 100 MHz
   * - ``rst_n``, ``in_*`` (inputs), ``cfg_enable``, ``bist_start``,
       ``scan_in[1:0]``, ``scan_en`` (views only)
     - arrive at most 0.40 T after the edge, at the earliest 0
     - 4.70 ns
     - 4.00 ns
   * - ``in_ready``, ``fix_*``, ``sts_*``, ``bist_done``, ``bist_fail``,
       ``scan_out[1:0]``
     - required 0.40 T before the edge, held 0 after it
     - 4.70 ns
     - 4.00 ns
   * - every output
     - load of 0.06 pF
     -
     -

The 0.40 T left to the chip on each side is about twice the estimated cost
of its longest route to a partition pin (2.5 ns for 2.4 mm of buffered wire,
clock-to-output or setup, and skew), so that one level of logic can stand
on either side. The output load is the first 300 um of chip wire and one
buffer, because the chip's repair buffers the rest. ``rst_n`` arrives
already synchronized to ``clk``.

6.3 Supplies and IR drop
------------------------

VDD and VSS reach the block only on its TopMetal1 straps, which run
north-south over nearly its whole height. There are 14 for VDD and 15 for
VSS, each 2.2 um wide, at a pitch of 75.6 um per net, and the chip's
TopMetal2 straps cross them every 75.6 um. The static IR-drop limit of 3%
per rail is shared between the two levels as the table below gives, with
the sign-off figures at the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Fed at
     - Static drop
     - Run
   * - ``herschelite``
     - 2.0%
     - its supply pads
     - 0.46% VDD, 0.50% VSS
     - 27
   * - ``tx_model``
     - 1.0%
     - its TopMetal1 straps
     - 0.027% VDD, 0.023% VSS
     - 27

The partition's figure is taken with the supply fed along the whole of each
strap, so the chip's own drop at the straps adds to it.

6.4 Scan chains
---------------

The block has two scan chains, ``scan_in[0]`` to ``scan_out[0]`` with 678
flops and ``scan_in[1]`` to ``scan_out[1]`` with 677, which hold all 1,355 of
its registers. They shift with ``test_mode`` and ``scan_en`` both high. The
chip places them in its chains 0 and 1, as section 5.2 gives.

6.5 BIST and reset
------------------

The block's own memory BIST is started by a pulse on ``bist_start`` and
reports on ``bist_done`` and ``bist_fail``. The chip resets the block around
that BIST, and ``sts_clearing`` is high while the block clears its memories
after a reset or BIST. An integrator must keep the BIST and reset rule of
the interface (Herschelite-MHPP interface, section 7).
