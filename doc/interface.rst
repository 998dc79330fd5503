.. ============================================================================
.. interface.rst : ports, registers and reset behaviour
.. ============================================================================

===========================
Herschelite-MHPP interface
===========================

1. Pins
=======

The chip has 44 signal pads and 20 supply pads in a 64-pin QFN, 16 to a side.
The signal pins are listed below. Inputs are ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - south (corner)
     - Core clock, 85 MHz, or 100 MHz in the 100 MHz grade
   * - ``rst_n``
     - in
     - north
     - Asynchronous reset, active low
   * - ``ts_main_clk``
     - in
     - west
     - Main-service TS clock, up to 27 MHz
   * - ``ts_main_data[7:0]``
     - in
     - west
     - Main-service TS byte, scan inputs in shift mode
   * - ``ts_main_valid``, ``ts_main_sync``
     - in
     - west
     - Byte valid, first byte of a packet
   * - ``ts_ens_clk``
     - in
     - south
     - Ensemble TS clock, up to 27 MHz
   * - ``ts_ens_data[7:0]``, ``ts_ens_valid``, ``ts_ens_sync``
     - in
     - south
     - Ensemble TS byte, valid and sync
   * - ``ts_out_clk``
     - out
     - east
     - Output clock, ``clk`` divided by 4
   * - ``ts_out_data[7:0]``
     - out
     - east
     - Output TS byte, scan outputs in shift mode
   * - ``ts_out_valid``, ``ts_out_sync``
     - out
     - east
     - Byte valid, first byte of a packet
   * - ``frame_pulse``
     - out
     - north
     - High with the first byte of packet 0 of each M/H frame
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - SPI mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - north
     - SPI read data
   * - ``irq``
     - out
     - north
     - Interrupt, high while any unmasked event is set, inverted by CONTROL
       bit 4 in revision 0x11 (section 4.2)
   * - ``status``
     - out
     - north
     - High while both receivers are in sync
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - Test controls, low in functional use

The supply pads are six ``sg13g2_IOPadVdd``, six ``sg13g2_IOPadVss``, four
``sg13g2_IOPadIOVdd`` and four ``sg13g2_IOPadIOVss``.

2. Transport-stream ports
=========================

2.1 Inputs
----------

Both TS inputs are sampled on the rising edge of their own clock. A byte is
taken when ``*_valid`` is high. ``*_sync`` is high with byte 0 of a packet,
which must be 0x47. Gaps are allowed between bytes and between packets.
A TS clock may stop between packets.
Timing at the pins is given in the plan (Herschelite-MHPP M/H preprocessor,
section 6).

The main-service source must start packets at least 752 ``clk`` cycles
apart, and must send the 188 bytes of a packet on consecutive cycles of a
``ts_main_clk`` of 25 MHz or more, because a passed packet is sent on while it
still arrives. A placeholder packet has PID 0x1FF0. A placeholder with byte 4 equal
to 0x01 marks the start of an M/H frame.

The ensemble source sends each RS frame as packets of a 4-byte header and 184
payload bytes. The first packet of a frame has PUSI set. The frame ends after
187 x ``N`` payload bytes, and the rest of that packet is ignored.

2.2 Output
----------

``ts_out_clk`` runs from the release of ``rst_n`` on. Output data, valid and
sync change only in the ``clk`` cycle after ``ts_out_clk`` rises, so they are
stable for three ``clk`` periods before the next rising edge of
``ts_out_clk``, where the receiver samples them. A packet is 188 bytes on
consecutive ``ts_out_clk`` cycles with ``ts_out_valid`` high. ``ts_out_sync``
and, for packet 0 of an M/H frame, ``frame_pulse`` are high with byte 0. A
core datapath reset or BIST start cuts a packet being sent, and
``ts_out_valid`` falls in the ``clk`` cycle after the next rising edge of
``ts_out_clk``. Only ``rst_n`` changes the output pins at another time.

Each input main-service packet gives exactly one output packet, in order.
The table below gives what is sent for each.

.. list-table::
   :header-rows: 1

   * - Input packet
     - Position
     - Output packet
   * - any
     - packets 0 to 117 of a taken slot
     - group packet of the same number
   * - placeholder, counting a packet cut short only if its byte 4 had been
       received
     - elsewhere
     - null packet: 0x47, 0x1F, 0xFF, 0x10, then 184 bytes 0xFF
   * - other
     - elsewhere
     - the input packet unchanged
   * - cut short by a sync loss, an overflow or a receiver reset, and not a
       placeholder
     - elsewhere
     - the bytes received, then 0xFF to 188 bytes

3. SPI port
===========

The SPI port is a mode 0 slave. A transfer is 24 bits while ``spi_cs_n`` is
low, most significant bit first, sampled on rising ``spi_sclk``. Bit 23 is 1
for a write and 0 for a read, bits 22 to 16 are the address, and bits 15 to 8
carry the write data. For a read, the register value appears on ``spi_miso``
during bits 7 to 0. Its bit 7 is launched on the rising edge that samples bit
8 and is sampled by the master on the next rising edge. ``spi_miso`` is low
at all other times. A write takes effect only after all 24 bits. Raising
``spi_cs_n`` at any time abandons the transfer in progress, but a write whose
24th bit was sampled is still carried out.

4. Registers
============

The registers are eight bits wide and are listed below. Unlisted addresses
read zero and ignore writes. Bits without a function read 0 and ignore
writes. The two revisions of the chip differ only in VERSION and CONTROL
bit 4 (section 4.1).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x48
     - Device identifier
   * - 0x01
     - VERSION
     - RO
     - 0x10, 0x11
     - Design revision (section 4.1)
   * - 0x02
     - CONTROL
     - RW
     - 0x00
     - [0] core datapath reset, [1] main receiver reset, [2] ensemble
       receiver reset, [3] BIST start (reads 0), [4] IRQ_ACTIVE_LOW in
       revision 0x11 (section 4.2), reads 0 in revision 0x10
   * - 0x03
     - COLUMNS
     - RW
     - 120
     - Columns of the next RS frame. 0 is taken as 1, over 120 as 120.
       COLUMNS reads back the count taken
   * - 0x04
     - PARITY
     - RW
     - 0x02
     - [1:0] parity bytes per column: 0 for 24, 1 for 36, 2 or 3 for 48
   * - 0x05
     - RATES
     - RW
     - 0x00
     - [0] region A at rate 1/4, [1] region B at rate 1/4 (0 is rate 1/2)
   * - 0x06
     - SLOT_MAP_LO
     - RW
     - 0x01
     - Slots 0 to 7 of each subframe that may carry a group
   * - 0x07
     - SLOT_MAP_HI
     - RW
     - 0x00
     - Slots 8 to 15
   * - 0x08
     - STATUS
     - RO
     -
     - [0] main receiver in sync, [1] ensemble receiver in sync, [2] frame
       buffer 0 busy, [3] frame buffer 1 busy, [4] group ready (a built group
       waits or is being sent), [5] M/H frame count running, [6] BIST running,
       [7] last BIST failed. A frame buffer is busy from the end of the
       frame's PUSI packet until its last row has been read out to the SCCC
       encoder, or until the frame is aborted
   * - 0x09
     - EVENTS
     - W1C
     - 0x00
     - [0] frame dropped, [1] frame aborted, [2] main sync lost, [3] ensemble
       sync lost, [4] main FIFO overflow, [5] BIST done, [6] mapped slot
       without a group, [7] main packet at a group position
   * - 0x0A
     - IRQ_MASK
     - RW
     - 0x00
     - Events that drive ``irq``
   * - 0x0B, 0x0C
     - ENC_CYCLES
     - RO
     - 0
     - Cycles from the last payload byte of the last frame to its last parity
       write, saturating at 0xFFFF. The lowest address holds bits 7:0
   * - 0x0D
     - FRAMES_DONE
     - RO
     - 0
     - RS frames encoded, modulo 256
   * - 0x0E
     - GROUPS_SENT
     - RO
     - 0
     - Groups emitted, modulo 256
   * - 0x0F to 0x11
     - BUILD_CYCLES
     - RO
     - 0
     - Cycles the last group took from build start to ready, 24 bits. The
       lowest address holds bits 7:0
   * - 0x12
     - TX_FIXES
     - RO
     - 0
     - Initialization bytes chosen by the transmitter model, modulo 256

4.1 Revisions
-------------

The revisions are told apart by VERSION, as the table below gives.
Revision 0x11 keeps the pins and every other register of revision 0x10.
Release 1.1 made it as a metal-only change of release 1.0, and releases
1.2 and 1.3 build it from the sources with the same registers and
behaviour at the pins. Release 1.3 is offered in two speed grades, with
``clk`` at 85 MHz or at 100 MHz, and nothing at the pins but the core
clock's period and the forwarded clock's, a quarter of it, differs
between them.

.. list-table::
   :header-rows: 1

   * - VERSION
     - CONTROL bit 4
     - ``irq``
   * - 0x10
     - not present, reads 0 and ignores writes
     - active high
   * - 0x11
     - IRQ_ACTIVE_LOW, read-write, reset 0
     - active high with bit 4 at 0, active low with bit 4 at 1

4.2 Interrupt
-------------

An event drives ``irq`` while both its EVENTS bit and its IRQ_MASK bit are
set. ``irq`` is a register on ``clk``, and its level follows the table below.
Revision 0x10 behaves as revision 0x11 with CONTROL bit 4 at 0.

.. list-table::
   :header-rows: 1

   * - CONTROL bit 4
     - Unmasked events
     - ``irq``
   * - 0
     - none
     - low
   * - 0
     - one or more
     - high
   * - 1
     - none
     - high
   * - 1
     - one or more
     - low

A change of EVENTS, IRQ_MASK or CONTROL bit 4 reaches ``irq`` one ``clk``
cycle after the register itself changes.

``rst_n`` clears CONTROL bit 4 and the ``irq`` register, so ``irq`` is low
from the assertion of ``rst_n`` until software sets the bit. An active-low
interrupt input reads this level as asserted, although no event is set. Once
bit 4 is set with no unmasked event, ``irq`` rises one ``clk`` cycle later
and stays high until an unmasked event is set. The board's side of this is
given in the integration notes (Herschelite-MHPP integration notes, section
2.1).

Every write of CONTROL loads bit 4 together with the soft-reset and BIST
start bits. Software that uses the active-low polarity must therefore set
bit 4 in each CONTROL write, for example 0x11 and then 0x10 for a core
datapath reset, and 0x18 for BIST start. A write with bit 4 clear turns
``irq`` back to active high.

5. Requests that meet
=====================

Where two requests can meet on one register, memory or resource, the outcome
is fixed as the table below gives.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An event sets an EVENTS bit in the cycle that a write clears it
     - The bit stays set
   * - A read of ENC_CYCLES or BUILD_CYCLES while the counted work runs
     - The old value. Both registers change only when the work completes
   * - A write of COLUMNS, PARITY or RATES while a frame fills
     - The frame keeps its values. The new ones apply from the next PUSI
       packet, sampled as its sync byte is taken. A write whose 24th rising
       ``spi_sclk`` edge comes at least three ``clk`` periods before the
       ``ts_ens_clk`` edge that takes that byte is sure to apply
   * - A write of SLOT_MAP during a slot
     - Applies from the next slot's packet 0
   * - BIST start while BIST runs
     - Ignored
   * - A PUSI packet while a frame fills
     - The frame is aborted (EVENTS[1]) and the new packet starts a frame
   * - An ensemble sync loss, FIFO overflow or receiver reset while a frame
       fills
     - The frame is aborted (EVENTS[1]). Packets without PUSI are ignored
       until the next PUSI packet
   * - A PUSI packet while both frame buffers are busy
     - The frame is dropped (EVENTS[0])
   * - A marked placeholder at packets 1 to 117 of a taken slot
     - Sent as its group packet, and the mark is ignored
   * - A marked placeholder within 1,030 ``clk`` cycles after a core reset or
       BIST ends, while the transmitter model clears its memories
     - Sent as a null packet, and the mark is ignored. The source must wait
       at least 13 us after a reset before its first mark
   * - A marked placeholder anywhere else
     - Starts a new M/H frame. After the first mark the source must send
       each mark a whole M/H frame (12,480 packets) after the previous one,
       so that fields and the exciters' interleaver stay aligned. A mark at
       any other spacing is outside this specification
   * - A main-service packet that is not a placeholder at a group position
       (packets 0 to 117 of a taken slot)
     - Replaced by the group packet (EVENTS[7])
   * - A mapped slot whose group is not ready at its packet 0
     - The slot is not taken (EVENTS[6])
   * - A write-back of a chosen initialization byte and a read of the group
       memory in one cycle
     - The write goes first. The format places every chosen byte at least 64
       cycles before its packet is read for emission
   * - A main-service byte arriving with the main FIFO full
     - The byte is lost (EVENTS[4]) and the packet is completed with 0xFF
   * - The two ports of a two-port macro on one address in one cycle
     - Never issued. The wrapper asserts against it

6. Resets
=========

Each reset below acts alone. While a part of the chip is in reset, its ports
accept nothing: TS bytes and SPI transfers during the reset are ignored.
An SPI transfer under way while ``rst_n`` is low is ignored up to the rise
of ``spi_cs_n``, and the port takes a transfer whose ``spi_cs_n`` falls
60 ns or more after ``rst_n`` rises.
A reset or BIST sets no sync-loss event (EVENTS[2], EVENTS[3]).

A soft reset ends at the fifth or sixth rising edge of ``clk`` after the 24th
rising ``spi_sclk`` edge of the write that clears its bit, and BIST ends at
the ``clk`` edge that sets EVENTS[5]. The table gives the rising edge of each
receiver's own clock, counted from that end, from which the receiver takes
bytes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Everything, registers included. ``ts_out_clk`` restarts on release
   * - CONTROL[1], main receiver
     - Both sides of the main receiver FIFO are cleared, and a packet cut
       short is sent as section 2.2 gives.
       STATUS[0] is low until the next whole packet. Bytes are taken from
       the fifth rising edge of ``ts_main_clk``
   * - CONTROL[2], ensemble receiver
     - Both sides of the ensemble FIFO are cleared. A frame being filled is
       aborted (EVENTS[1]). STATUS[1] is low until the next whole packet.
       Bytes are taken from the fifth rising edge of ``ts_ens_clk``
   * - CONTROL[0], core datapath
     - The receivers' read sides, frame builder, SCCC encoder, group formatter,
       scheduler, formatters and transmitter model. Frames and the group are
       lost, a packet being sent is cut (section 2.2), and the M/H frame
       count waits for the next mark. ENC_CYCLES, FRAMES_DONE, GROUPS_SENT, BUILD_CYCLES and
       TX_FIXES are cleared, and the read-write registers and EVENTS keep
       their values. STATUS[0] and STATUS[1] are low until each receiver's
       next whole packet. The core leaves reset two ``clk`` cycles after the
       end, and each receiver takes bytes from the third rising edge of its
       own clock after that
   * - ``spi_cs_n`` high
     - The SPI shift register and bit counter only
   * - BIST
     - As CONTROL[0] and both receiver resets, for the duration of the test.
       Every memory holds zero afterwards. Bytes are taken from the fifth
       rising edge of each receiver's clock. BIST runs to its end regardless
       of a CONTROL write, and a soft-reset bit still set then holds its unit
       in reset

The transmitter model clears its interleaver memories and trellis state after
every reset and starts at the next M/H frame. The exciters must clear theirs
at the same field.

7. Transmitter model partition
==============================

``tx_model`` is hardened and connects to the core through the ports below,
all in ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, reset synchronized to ``clk``
   * - ``in_data[7:0]``, ``in_valid``, ``in_ready``
     - in, in, out
     - Emitted stream, 187 bytes per packet
   * - ``in_sop``, ``in_field_start``, ``in_mhe``, ``in_group_start``,
       ``in_init``
     - in
     - Packet start, field start, group packet, group start, initialization
       position (taken as 0x00)
   * - ``fix_valid``, ``fix_packet[6:0]``, ``fix_index[7:0]``,
       ``fix_data[7:0]``
     - out
     - Chosen initialization byte by group packet and byte position
   * - ``cfg_enable``
     - in
     - Process the stream
   * - ``sts_busy``, ``sts_fixes[7:0]``
     - out
     - Pass or clearing in progress, bytes chosen
   * - ``sts_clearing``
     - out
     - Memories being cleared after a reset or BIST, or BIST running. The
       core ignores a frame-start mark meanwhile
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - Its own memory BIST (section 7.2)
   * - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - Two scan chains

7.1 Reset and memory clear
--------------------------

After ``rst_n`` is released the partition writes zero into every word of both
interleaver memories. ``sts_clearing`` and ``sts_busy`` are high and
``in_ready`` is low from the reset up to the 1,027th rising edge of ``clk``
after the release, at which ``sts_clearing`` falls. ``in_ready`` rises at the
next edge. ``fix_valid``,
``sts_fixes``, ``bist_done`` and ``bist_fail`` are low after reset.

7.2 Memory BIST
---------------

A test starts at the first rising edge of ``clk`` that samples ``bist_start``
high after a reset or after an edge that sampled it low. A level held high
therefore starts one test, and a level held through the release of ``rst_n``
starts it at the first edge. A start while a test runs is ignored. The test
runs March C- on both interleaver macros through their BIST ports, in the
phases below, and ``in_ready`` is low and ``sts_clearing`` high throughout.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Action
   * - Halt
     - 4
     - Functional accesses and the memory clear stop
   * - Enter
     - 3
     - BIST_EN rises, and the wrappers hold the functional enables low
   * - March
     - 10,240
     - Six elements over 1,024 words, four of them with a read and a write,
       one operation a cycle
   * - Drain
     - 5
     - The last reads are compared
   * - Leave
     - 5
     - BIST_EN falls, and the wrappers release the functional enables two
       cycles later
   * - Total
     - 10,257
     -

``bist_done`` falls at the start edge and rises at the 10,257th rising edge of
``clk`` after it. It stays high until the next test starts or ``rst_n`` falls.
``bist_fail`` is cleared at the start edge and set by the first read that
differs from the value written. Every compare ends in the drain phase, so
``bist_fail`` is final when ``bist_done`` rises, and it holds until the next
start or reset.

The memories are cleared after the test as after a reset. ``sts_clearing`` is
low in the one cycle after the edge at which ``bist_done`` rises, high from the
next edge, and falls 1,027 edges later. ``in_ready`` stays low in that cycle.
The test leaves the interleaver's branch counter and FIFO pointers where the
stream stopped, which section 7.4 covers.

7.3 Datapath clock
------------------

The input register, randomizer, RS encoder and predictor run on a gated copy
of ``clk``. The gated clock pulses at a rising edge of ``clk`` when that edge or
one of the 31 before it samples ``cfg_enable`` or ``sts_clearing`` high, and
stays low at every other edge. The clock therefore stops 31 cycles after
``cfg_enable`` falls, once no clear or BIST runs, and restarts at the edge
that samples either high again. Bytes accepted before ``cfg_enable`` falls
need 25 of the 31 pulses to leave the partition in the worst case, a packet's
last data byte followed by its 20 parity bytes. ``scan_en`` or ``test_mode``
high keeps the clock running. The gated clock reaches no port.

7.4 Integration
---------------

The partition's BIST and the clear after it reset neither the interleaver's
branch counter nor its ring of FIFO pointers. After a stream that stopped
inside an interleaver rotation, a group that followed would be interleaved out
of step with the exciters, and other initialization bytes chosen than after a
fresh start. The chip must therefore reset the partition before and after
each of its tests. The chip's memory BIST controller (``memory_bist``) does so
with ``hold_tx``, which the clock and reset unit (``clock_reset``) turns into
the partition's ``rst_n`` (``tx_rst_n``) through a reset synchronizer of its
own. The controller raises ``hold_tx`` for eight cycles, pulses ``bist_start``
eight cycles after it falls, and raises it for eight cycles again once it has
taken the rising edge of ``bist_done``. The core datapath stays in reset
throughout, so the partition's input is idle. The bist run of the chip
testbench starts a test in the middle of the model's pass over a group and a
second one as soon as the first is done, and then matches the traffic that
follows from a fresh start.
