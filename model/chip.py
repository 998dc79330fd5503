# ============================================================================
# chip.py : chip function from input streams to output packets
# ============================================================================
"""Timing-free model of the chip.

The ensemble stream is taken whole before the first frame-start mark is
released, and a group counts as ready at a mapped slot only when a hold point
(the testbench waits for STATUS group ready) lies between the release of the
previous group and that slot. Cases that would depend on timing raise
TimingDependent instead of giving an answer. Every input byte is taken, so
the input FIFOs never overflow, and the receivers are never reset.
"""

import frame
import group
import sccc
import txmodel

PACKET = 188
SYNC_BYTE = 0x47
PLACEHOLDER_PID = 0x1FF0
MARK_VALUE = 0x01
NULL_PACKET = [0x47, 0x1F, 0xFF, 0x10] + [0xFF] * 184
SLOT_PACKETS = 156
FIELD_PACKETS = 312
SLOTS = 16
FRAME_PACKETS = 12480
BUFFERS = 2

# The SCCC can run up to its two block buffers ahead of a group memory that is
# still in use. DRAIN_SLACK covers bytes held in the drain pipeline on top.
DRAIN_SLACK = 64

EV_FRAME_DROPPED = 0x01
EV_FRAME_ABORTED = 0x02
EV_MAIN_SYNC_LOST = 0x04
EV_ENS_SYNC_LOST = 0x08
EV_NO_GROUP = 0x40
EV_MAP_MISMATCH = 0x80

REG_COLUMNS = 0x03
REG_PARITY = 0x04
REG_RATES = 0x05
REG_SLOT_MAP_LO = 0x06
REG_SLOT_MAP_HI = 0x07


class TimingDependent(Exception):
    pass


# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
class Registers:
    def __init__(self):
        self.values = {REG_COLUMNS: 120, REG_PARITY: 0x02, REG_RATES: 0x00,
                       REG_SLOT_MAP_LO: 0x01, REG_SLOT_MAP_HI: 0x00}

    def write(self, address, data):
        if address == REG_COLUMNS:
            self.values[address] = frame.clamp_columns(data)
        elif address in (REG_PARITY, REG_RATES):
            self.values[address] = data & 0x03
        elif address in (REG_SLOT_MAP_LO, REG_SLOT_MAP_HI):
            self.values[address] = data
        else:
            raise ValueError("register 0x%02X is not a configuration register" % address)

    @property
    def columns(self):
        return self.values[REG_COLUMNS]

    @property
    def parity(self):
        return frame.PARITY_BY_CODE[self.values[REG_PARITY]]

    @property
    def rates(self):
        return self.values[REG_RATES]

    @property
    def slot_map(self):
        return self.values[REG_SLOT_MAP_HI] << 8 | self.values[REG_SLOT_MAP_LO]


# ----------------------------------------------------------------------------
# TS receiver
# ----------------------------------------------------------------------------
def receive(stream):
    """Packets as (line of byte 0, bytes), the lines of the faults, and the count of sync losses.

    Stream values carry the sync input in bit 8. The receiver is in sync from
    the end of a whole packet to the next fault. A fault is a byte with sync
    high inside a packet, which cuts the packet, or, in sync, a packet start
    without sync or with a value other than 0x47. Every fault in sync counts
    as a sync loss. The byte of a fault is discarded, even a 0x47 with sync
    high, and a cut packet is given with the bytes before it. A packet still
    open at the end of the stream is left out.
    """
    packets = []
    faults = []
    losses = 0
    in_sync = False
    current = None
    for line, value in enumerate(stream):
        sync = value >> 8 & 1
        byte = value & 0xFF
        if current is not None:
            if sync:
                faults.append(line)
                losses += in_sync
                in_sync = False
                current = None
                continue
            current[1].append(byte)
            if len(current[1]) == PACKET:
                in_sync = True
                current = None
        elif sync and byte == SYNC_BYTE:
            current = (line, [byte])
            packets.append(current)
        elif in_sync:
            faults.append(line)
            losses += 1
            in_sync = False
    if current is not None:
        packets.pop()
    return packets, faults, losses


def is_whole(packet):
    return len(packet) == PACKET


def packet_id(packet):
    return (packet[1] & 0x1F) << 8 | packet[2]


def is_pusi(packet):
    return packet[1] >> 6 & 1


# ----------------------------------------------------------------------------
# RS frames and groups
# ----------------------------------------------------------------------------
class Frame:
    def __init__(self, columns, parity, rates):
        self.columns = columns
        self.parity = parity
        self.rates = rates
        self.payload = []
        self.count = None
        self.stream = None

    @property
    def needed(self):
        return frame.ROWS * self.columns

    @property
    def size(self):
        return frame.frame_bytes(self.columns, self.parity)

    @property
    def group_bytes(self):
        return sccc.group_input_bytes(self.rates)

    @property
    def groups(self):
        return -(-self.size // self.group_bytes)

    def finish(self, count):
        self.count = count
        rows = [self.payload[r * self.columns:(r + 1) * self.columns] for r in range(frame.ROWS)]
        self.stream = frame.drain(frame.encode(rows, self.columns, self.parity))
        assert len(self.stream) == self.size


class Group:
    def __init__(self, source, index):
        self.frame = source
        self.index = index
        self._data = None

    @property
    def data(self):
        if self._data is None:
            self._data = sccc.encode_group(self.frame.stream, self.index, self.frame.rates)
        return self._data

    def image(self):
        source = self.frame
        pattern = group.signaling_pattern(self.index, source.count, source.columns,
                                          frame.parity_code(source.parity), source.rates,
                                          source.groups)
        return group.build(self.data, pattern)

    def real_bytes(self, limit=None):
        start = self.index * self.frame.group_bytes
        length = self.frame.group_bytes if limit is None else limit
        return max(0, min(length, self.frame.size - start))


def group_sequence(frames):
    return [Group(source, index) for source in frames for index in range(source.groups)]


def _drained(frames, hold_passed):
    """Bytes the SCCC has surely taken and may have taken while no group is released."""
    groups = group_sequence(frames)
    if not groups:
        return 0, 0
    first = groups[0].real_bytes()
    least = first if hold_passed else 0
    most = first
    if len(groups) > 1:
        second = groups[1]
        ahead = 2 * sccc.block_input_bytes(second.frame.rates & 1)
        most += second.real_bytes(ahead) + DRAIN_SLACK
    return least, most


def _busy(frames, drained):
    end = 0
    busy = 0
    for source in frames:
        end += source.size
        if end > drained:
            busy += 1
    return busy


def build_frames(packets, faults, registers, hold_line):
    """Completed frames in encode order, and the events of the frame builder.

    A frame fills from the end of its PUSI packet to the end of the packet
    that brings its last payload byte. A fault or a new PUSI packet while it
    fills aborts it, and the packets without PUSI that follow are ignored. A
    cut packet starts no frame and brings no payload.
    """
    frames = []
    events = 0
    filling = None
    arrivals = sorted(packets + [(line, None) for line in faults], key=lambda arrival: arrival[0])
    for line, packet in arrivals:
        if packet is None:
            if filling is not None:
                events |= EV_FRAME_ABORTED
                filling = None
            continue
        if not is_whole(packet):
            continue
        if is_pusi(packet):
            if filling is not None:
                events |= EV_FRAME_ABORTED
                filling = None
            least, most = _drained(frames, line >= hold_line)
            free_late = BUFFERS - _busy(frames, least) > 0
            free_early = BUFFERS - _busy(frames, most) > 0
            if free_late != free_early:
                raise TimingDependent("frame at ensemble line %d may or may not find a buffer" % line)
            if free_late:
                filling = Frame(registers.columns, registers.parity, registers.rates)
            else:
                events |= EV_FRAME_DROPPED
        if filling is None:
            continue
        take = filling.needed - len(filling.payload)
        filling.payload.extend(packet[4:4 + take])
        if len(filling.payload) == filling.needed:
            filling.finish(len(frames) & 0xFF)
            frames.append(filling)
            filling = None
    return frames, events


# ----------------------------------------------------------------------------
# Slot scheduler, output and transmitter model
# ----------------------------------------------------------------------------
INIT_BY_PACKET = {m // group.SEGMENT: m % group.SEGMENT for m in group.INIT_POSITIONS}


class FeedPacket:
    """One packet as the transmitter model's input port receives it."""

    def __init__(self, data, field_start, group_packet=None, init_index=None):
        self.data = list(data)
        self.field_start = field_start
        self.group_packet = group_packet
        self.init_index = init_index


class Result:
    def __init__(self):
        self.output = []
        self.events = 0
        self.frames = []
        self.groups_sent = 0
        self.emitted = []
        self.group_starts = []
        self.mark_packet = None
        self.ens_packets = 0
        self.main_packets = 0
        self.feed = []
        self.fixes = []


def schedule(packets, registers, groups, hold_lines, result):
    """Output packets, one for every main-service packet, whole or cut.

    A cut packet is filled up with 0xFF, or gives the null packet if it is a
    placeholder. Only a packet that brought byte 4 can be a placeholder.
    """
    tx = None
    counting = False
    position = 0
    current = None
    sent = 0
    next_group = 0
    ready = False
    for line, packet in packets:
        if line in hold_lines:
            if current is not None or next_group >= len(groups):
                raise TimingDependent("hold at main line %d would never end" % line)
            ready = True
        # a packet cut before byte 4 is never a placeholder
        placeholder = len(packet) > 4 and packet_id(packet) == PLACEHOLDER_PID
        if placeholder and packet[4] == MARK_VALUE:
            if current is not None:
                raise ValueError("frame-start mark inside a taken slot at main line %d" % line)
            counting = True
            position = 0
            if result.mark_packet is None:
                result.mark_packet = len(result.output)
            if tx is None:
                tx = txmodel.TxModel()

        slot = position // SLOT_PACKETS % SLOTS
        if counting and current is None and position % SLOT_PACKETS == 0 and registers.slot_map >> slot & 1:
            if next_group < len(groups):
                if not ready:
                    raise TimingDependent("group readiness at main line %d depends on timing" % line)
                result.group_starts.append(len(result.output))
                current = _emit_group(tx, groups[next_group], position, result)
                next_group += 1
                sent = 0
                ready = False
            else:
                result.events |= EV_NO_GROUP

        if current is not None:
            if not placeholder:
                result.events |= EV_MAP_MISMATCH
            data = group.packet(current, sent)
            sent += 1
            if sent == group.PACKETS:
                current = None
                result.groups_sent += 1
        else:
            data = NULL_PACKET[1:] if placeholder else packet[1:] + [0xFF] * (PACKET - len(packet))
            if tx is not None:
                result.feed.append(FeedPacket(data, position % FIELD_PACKETS == 0))
                tx.push_packet(data, position % FIELD_PACKETS == 0)

        pulse = counting and position == 0
        result.output.append([0x100 | pulse << 9 | SYNC_BYTE] + list(data))
        if counting:
            position = (position + 1) % FRAME_PACKETS


def _emit_group(tx, source, position, result):
    """Read-ahead pass of the transmitter model, then the fixed image."""
    image = source.image()
    serial = len(result.emitted)
    for k in range(group.PACKETS):
        data = group.packet(image, k)
        field_start = (position + k) % FIELD_PACKETS == 0
        init_index = INIT_BY_PACKET.get(k)
        result.feed.append(FeedPacket(data, field_start, k, init_index))
        tx.push_packet(data, field_start, (serial, k), init_index)
    fixes = tx.take_fixes()
    assert len(fixes) == len(group.INIT_POSITIONS)
    result.fixes += fixes
    for (owner, k), j, value in fixes:
        assert owner == serial
        image[k * group.SEGMENT + j] = value
    result.emitted.append((source, image))
    return image


def run(writes, ens_stream, main_stream, ens_hold=None, main_holds=()):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    result = Result()

    ens_packets, ens_faults, ens_losses = receive(ens_stream)
    main_packets, main_faults, main_losses = receive(main_stream)
    result.ens_packets = sum(is_whole(packet) for line, packet in ens_packets)
    result.main_packets = len(main_packets)
    if ens_losses:
        result.events |= EV_ENS_SYNC_LOST
    if main_losses:
        result.events |= EV_MAIN_SYNC_LOST

    hold = len(ens_stream) if ens_hold is None else ens_hold
    result.frames, frame_events = build_frames(ens_packets, ens_faults, registers, hold)
    result.events |= frame_events

    schedule(main_packets, registers, group_sequence(result.frames), set(main_holds), result)
    return result
