# ============================================================================
# test_model.py : known-answer and consistency checks of the model
# ============================================================================

import os
import random

import pytest

import chip
import frame
import gen_cases
import gen_tx_cases
import gf256
import group
import rs
import sccc
import txmodel

CASES = {make.__name__[5:]: make for make in gen_cases.CASES}
_results = {}


def case_result(name):
    if name not in _results:
        case = CASES[name]()
        _results[name] = (case, chip.run(case.writes, case.ens, case.main, case.ens_hold, case.main_holds))
    return _results[name]


# ----------------------------------------------------------------------------
# Field and codes
# ----------------------------------------------------------------------------
def test_field_generator_order():
    assert gf256.power(255) == 1
    assert len(set(gf256.EXP[:255])) == 255
    assert gf256.mul(0x80, 0x02) == 0x1D


@pytest.mark.parametrize("parity", [20, 24, 36, 48])
def test_rs_generator_roots(parity):
    poly = rs.generator(parity)
    assert len(poly) == parity + 1 and poly[0] == 1
    for i in range(parity):
        acc = 0
        for coefficient in poly:
            acc = gf256.mul(acc, gf256.power(i)) ^ coefficient
        assert acc == 0


@pytest.mark.parametrize("parity,length", [(20, 187), (24, 187), (36, 187), (48, 187)])
def test_rs_codeword_divisible(parity, length):
    message = list(random.Random(parity).randbytes(length))
    assert rs.is_codeword(message + rs.encode(message, parity), parity)


def test_rs_corrupted_codeword_not_divisible():
    message = list(random.Random(7).randbytes(187))
    codeword = message + rs.encode(message, 48)
    codeword[100] ^= 0x40
    assert not rs.is_codeword(codeword, 48)


def test_rs_single_byte_message():
    # x^P mod g(x) for a message of one 1 in its last byte
    parity = rs.encode([0] * 186 + [1], 24)
    assert parity == rs.generator(24)[1:]


def test_crc16_check_value():
    assert frame.crc16(b"123456789") == 0x29B1
    assert frame.crc16(b"123456780") != 0x29B1


# ----------------------------------------------------------------------------
# RS frame
# ----------------------------------------------------------------------------
def test_frame_columns_and_rows():
    columns, parity = 5, 36
    rng = random.Random(3)
    rows = [list(rng.randbytes(columns)) for _ in range(frame.ROWS)]
    matrix = frame.encode(rows, columns, parity)
    for column in range(columns):
        assert rs.is_codeword([row[column] for row in matrix], parity)
    stream = frame.drain(matrix)
    assert len(stream) == frame.frame_bytes(columns, parity)
    width = columns + 2
    for r, row in enumerate(matrix):
        crc = stream[r * width + columns] << 8 | stream[r * width + columns + 1]
        assert stream[r * width:r * width + columns] == row
        assert crc == frame.crc16(row)


def test_frame_store_map_fits():
    seen = set()
    for buffer in range(2):
        for column in range(frame.MAX_COLUMNS):
            for row in range(frame.ROWS + 48):
                seen.add(frame.store_location(buffer, row, column))
    assert len(seen) == 2 * frame.MAX_COLUMNS * (frame.ROWS + 48)
    assert {macro for macro, address, lane in seen} == {0, 1, 2, 3}


def test_encode_budget():
    assert frame.parity_word_writes(48) == 7
    assert frame.encode_estimate(120, 48, 2) == 11640
    assert frame.encode_estimate(120, 48, 1) < frame.ENCODE_LIMIT


# ----------------------------------------------------------------------------
# SCCC
# ----------------------------------------------------------------------------
def test_interleaver_is_bijection():
    assert sorted(sccc.interleave_index(i) for i in range(sccc.BLOCK_SYMBOLS)) == list(range(sccc.BLOCK_SYMBOLS))


def test_outer_code_known_answer():
    # input bits 1,0,1,1: states (a1,a0) 00 -> 01 -> 10 -> 00 -> 01
    assert sccc.outer_encode([0xB0], False)[:4] == [3, 1, 2, 3]
    assert sccc.outer_encode([0xB0], True)[:8] == [3, 3, 1, 2, 2, 2, 3, 3]


def test_outer_code_rates_share_first_symbol():
    data = list(random.Random(5).randbytes(512))
    half = sccc.outer_encode(data, False)
    quarter = sccc.outer_encode(data, True)
    assert len(quarter) == sccc.BLOCK_SYMBOLS
    assert quarter[0::2] == half[:4096]


def test_group_input_bytes():
    assert [sccc.group_input_bytes(r) for r in range(4)] == [10240, 7680, 7680, 5120]


# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------
def test_slot_class_counts():
    kinds = [slot[2] for slot in group.LAYOUT]
    assert len(kinds) == 21712
    assert kinds.count(group.INIT) == 36
    assert kinds.count(group.TRAIN) == 276
    assert kinds.count(group.SIGNALING) == 920
    assert kinds.count(group.DATA) == 20480


def test_slots_cover_payload_once():
    positions = [slot[1] for slot in group.LAYOUT]
    assert len(set(positions)) == len(positions) == group.PACKETS * 184
    assert [slot[0] for slot in group.LAYOUT] == sorted(slot[0] for slot in group.LAYOUT)


def test_init_positions():
    expected = {(k, 10) for k in range(51, 63)} | {(k, 23) for k in range(64, 76)} | {(k, 62) for k in range(103, 115)}
    assert {(m // 207, m % 207) for m in group.INIT_POSITIONS} == expected


def test_init_bytes_reach_every_encoder_once():
    for t, row in enumerate(group.TRAIN_ROWS):
        encoders = {q % 12 for q, m, kind, tt, i in group.LAYOUT if kind == group.INIT and tt == t}
        assert encoders == set(range(12))


# ----------------------------------------------------------------------------
# Transmitter model
# ----------------------------------------------------------------------------
def test_randomizer_matches_polynomial_form():
    # R after one byte is R * x^8 mod (x^16 + taps)
    randomizer = txmodel.Randomizer()
    register = txmodel.RANDOM_START
    for _ in range(400):
        assert randomizer.next() == register >> 8
        register <<= 8
        for bit in range(23, 15, -1):
            if register >> bit & 1:
                register ^= (0x10000 | txmodel.RANDOM_TAPS) << (bit - 16)
        assert randomizer.register == register


def test_init_value_clears_every_state():
    for state in [(p, s1, s0) for p in (0, 1) for s1 in (0, 1) for s0 in (0, 1)]:
        assert txmodel.trellis_step(state, txmodel.init_value(state)) == (0, 0, 0)


def test_parity_correction_is_linear():
    rng = random.Random(11)
    message = list(rng.randbytes(187))
    for j in (10, 23, 62):
        message[j] = 0
        before = rs.encode(message, 20)
        delta = rng.randrange(1, 256)
        message[j] = delta
        after = rs.encode(message, 20)
        assert [b ^ gf256.mul(delta, g) for b, g in zip(before, txmodel.unit_parity(j))] == after


def field_start(n):
    return n % chip.FIELD_PACKETS == 0


def training_starts(result):
    """Byte positions of the training starts of every emitted group."""
    starts = []
    for index in result.group_starts:
        base = (index - result.mark_packet) * txmodel.SEGMENT
        starts += [base + 52 * row + 12 for row in group.TRAIN_ROWS]
    return starts


def trellis_at_training(result):
    """Plain exciter on the output stream: trellis states at each training start."""
    exciter = txmodel.TxModel()
    targets = set(training_starts(result))
    states = []
    for n, packet in enumerate(result.output[result.mark_packet:]):
        number = exciter.time // 207
        for j, byte in enumerate(exciter.segment(packet[1:], field_start(n))):
            if exciter.time in targets:
                states.append(list(exciter.states))
            exciter.push(byte, (number, j, None, False))
    return states


def predictor_matches_exciter(result):
    """Predictor on the unfixed groups gives the bytes a plain exciter sends."""
    predictor = txmodel.TxModel()
    exciter = txmodel.TxModel()
    starts = set(result.group_starts)
    k = None
    for n, packet in enumerate(result.output[result.mark_packet:]):
        index = result.mark_packet + n
        data = packet[1:]
        raw = list(data)
        init = None
        if index in starts:
            k = 0
        if k is not None:
            init = chip.INIT_BY_PACKET.get(k)
            if init is not None:
                raw[init] = 0
            k = None if k == group.PACKETS - 1 else k + 1
        number = predictor.time // 207
        predicted = predictor.segment(raw, field_start(n))
        exact = exciter.segment(data, field_start(n))
        for j in range(207):
            first = predictor.push(predicted[j], (number, j, index, j == init))
            second = exciter.push(exact[j], (number, j, None, False))
            if first != second:
                return False
    return all(result.output[index][1 + j] == delta for index, j, delta in predictor.fixes) \
        and len(predictor.fixes) == 36 * len(result.group_starts)


@pytest.mark.parametrize("name", sorted(CASES))
def test_fixed_groups_zero_the_trellis(name):
    case, result = case_result(name)
    states = trellis_at_training(result)
    assert len(states) == 3 * len(result.group_starts)
    assert all(state == [(0, 0, 0)] * 12 for state in states)


@pytest.mark.parametrize("name", sorted(CASES))
def test_corrected_parity_equals_reencoding(name):
    case, result = case_result(name)
    assert predictor_matches_exciter(result)


def test_unfixed_group_leaves_states_nonzero():
    case, result = case_result("small")
    broken = chip.Result()
    broken.mark_packet = result.mark_packet
    broken.group_starts = result.group_starts
    broken.output = [list(packet) for packet in result.output]
    start = result.group_starts[0]
    for m in group.INIT_POSITIONS:
        broken.output[start + m // 207][1 + m % 207] = 0
    states = trellis_at_training(broken)
    assert any(state != [(0, 0, 0)] * 12 for state in states)
    assert not predictor_matches_exciter(broken)


# ----------------------------------------------------------------------------
# Receiver, frame builder and scheduler
# ----------------------------------------------------------------------------
def test_receiver_sync_rules():
    good = [0x147] + [0x00] * 187
    stream = [0x112, 0x047] + good + [0x147] + [0] * 50 + [0x100] + good + [0x047] + [0] * 187 + good
    packets, faults, losses = chip.receive(stream)
    assert [line for line, packet in packets] == [2, 190, 2 + 188 + 52, 2 + 188 + 52 + 188 + 188]
    assert [len(packet) for line, packet in packets] == [188, 51, 188, 188]
    assert faults == [190 + 51, 2 + 188 + 52 + 188]
    assert losses == 2


def test_cut_out_of_sync_is_no_sync_loss():
    good = [0x147] + [0x00] * 187
    packets, faults, losses = chip.receive([0x147] + [0] * 10 + [0x100] + good + [0x147, 0x1FF] + good[:100])
    assert [len(packet) for line, packet in packets] == [11, 188, 1]
    assert faults == [11, 201]
    assert losses == 1


def test_drop_decision_must_not_depend_on_timing():
    case = gen_cases.Case("ambiguous", 1, gen_cases.config(16, 0, 0))
    for _ in range(3):
        case.ens_frame(17)
    case.mark()
    with pytest.raises(chip.TimingDependent):
        chip.run(case.writes, case.ens, case.main, case.ens_hold, case.main_holds)


def test_missing_hold_is_refused():
    case = gen_cases.case_groups()
    with pytest.raises(chip.TimingDependent):
        chip.run(case.writes, case.ens, case.main, case.ens_hold, case.main_holds[:1])


def test_small_case_output():
    case, result = case_result("small")
    assert len(result.output) == result.main_packets
    before = result.output[:result.mark_packet]
    assert before[2] == [0x147] + chip.NULL_PACKET[1:]
    assert before[0][1:] == case.main[1:188]
    start = result.group_starts[0]
    assert start == result.mark_packet
    assert result.output[start][0] == 0x347
    for k in range(group.PACKETS):
        assert result.output[start + k][1:4] == group.header(k)


def test_groups_case_signaling():
    case, result = case_result("groups")
    assert len(result.emitted) == 3
    expected = [(0, 0), (1, 0), (0, 1)]
    for (source, image), (index, count) in zip(result.emitted, expected):
        sig = [image[m] for q, m, kind, t, i in group.LAYOUT if kind == group.SIGNALING][:8]
        assert sig == [0xA5, index, count, 24, 0, 3, 2, 0x5A]


def test_lost_sync_case_events():
    case, result = case_result("lost_sync")
    assert result.events == (chip.EV_FRAME_ABORTED | chip.EV_MAIN_SYNC_LOST |
                             chip.EV_ENS_SYNC_LOST | chip.EV_MAP_MISMATCH)
    assert result.ens_packets == 39
    assert len(result.frames) == 1 and result.groups_sent == 1


def test_lost_sync_case_keeps_cut_packets():
    case, result = case_result("lost_sync")
    assert len(result.output) == result.main_packets == 130
    assert result.group_starts == [result.mark_packet] == [5]
    heads = [packet[1:4] for packet in result.output[2:5] + result.output[124:128]]
    assert heads == [[0xFF, 0xFF, 0xFF], [0x1F, 0xF0, 0xFF], [0x1F, 0xFF, 0x10],
                     [0x1F, 0xF0, 0x10], [0x01, 0xFF, 0xFF], [0x1F, 0xFF, 0x10], [0x1F, 0xFF, 0x10]]
    assert result.output[124][4:] == [0xFF] * 184


# ----------------------------------------------------------------------------
# Faults in a filling frame and cut main-service packets
# ----------------------------------------------------------------------------
ENSEMBLE_FAULTS = {
    "short_packet": [0x147] + [0x00] * 99 + [0x100],
    "short_pusi_packet": [0x147, 0x40, 0x40, 0x10] + [0x00] * 60 + [0x100],
    "start_without_sync": [0x047] + [0x00] * 187,
    "start_not_0x47": [0x1B8] + [0x00] * 187,
}


def payload_of(case, line):
    return case.ens[line + 4:line + 188]


@pytest.mark.parametrize("fault", sorted(ENSEMBLE_FAULTS))
def test_fault_aborts_filling_frame(fault):
    # the first frame has all nine packets it needs besides the fault
    case = gen_cases.Case("abort", 1, gen_cases.config(8, 1, 0x2))
    case.ens_frame(3)
    case.ens += ENSEMBLE_FAULTS[fault]
    case.ens_packets(6)
    second = len(case.ens)
    case.ens_frame(9)
    result = chip.run(case.writes, case.ens, [])
    assert result.events == chip.EV_FRAME_ABORTED | chip.EV_ENS_SYNC_LOST
    assert len(result.frames) == 1
    assert result.frames[0].payload[:184] == payload_of(case, second)


def test_fault_after_whole_frame_keeps_it():
    case = gen_cases.Case("whole", 1, gen_cases.config(8, 1, 0x2))
    case.ens_frame(9)
    case.ens += ENSEMBLE_FAULTS["short_packet"]
    case.ens_packets(1)
    result = chip.run(case.writes, case.ens, [])
    assert result.events == chip.EV_ENS_SYNC_LOST
    assert len(result.frames) == 1


def test_short_pusi_packet_starts_no_frame():
    case = gen_cases.Case("pusi", 1, gen_cases.config(8, 1, 0x2))
    case.ens += ENSEMBLE_FAULTS["short_pusi_packet"]
    case.ens_packets(9)
    result = chip.run(case.writes, case.ens, [])
    assert result.events == 0
    assert result.frames == []


@pytest.mark.parametrize("placeholder", [False, True])
@pytest.mark.parametrize("length", [1, 2, 3, 4, 5, 100, 187])
def test_cut_main_packet(length, placeholder):
    case = gen_cases.Case("cut", 2, gen_cases.config(8, 1, 0x2))
    case.ordinary()
    case.cut(length, placeholder)
    case.ordinary()
    result = chip.run(case.writes, [], case.main)
    assert len(result.output) == 3
    if placeholder and length > 4:
        expected = chip.NULL_PACKET[1:]
    else:
        expected = case.main[189:188 + length] + [0xFF] * (188 - length)
    assert result.output[1] == [0x147] + expected
    assert result.output[2][1:] == case.main[190 + length:189 + length + 188]
    assert result.events == chip.EV_MAIN_SYNC_LOST


@pytest.mark.parametrize("length,marks", [(4, False), (5, True)])
def test_cut_mark(length, marks):
    case = gen_cases.Case("cut_mark", 3, gen_cases.config(8, 1, 0x2, slot_map=0x0002))
    case.ordinary()
    start = len(case.main)
    case.placeholders(mark=True)
    del case.main[start + length:]
    case.main.append(0x100)
    case.ordinary(2)
    result = chip.run(case.writes, [], case.main)
    assert len(result.output) == 4
    assert (result.mark_packet == 1) == marks
    assert result.output[1][0] == (0x347 if marks else 0x147)


def test_cut_in_group_slot_is_replaced():
    case = gen_cases.Case("cut_group", 4, gen_cases.config(8, 1, 0x2))
    case.ens_frame(9)
    case.mark()
    case.placeholders(59)
    case.cut(2, placeholder=True)
    case.placeholders(58)
    case.ordinary()
    result = chip.run(case.writes, case.ens, case.main, case.ens_hold, case.main_holds)
    assert result.events == chip.EV_MAIN_SYNC_LOST | chip.EV_MAP_MISMATCH
    assert result.groups_sent == 1 and len(result.output) == 120
    image = result.emitted[0][1]
    assert result.output[60][1:] == group.packet(image, 60)


def test_cut_keeps_alignment_in_running_frame():
    # group in slot 1, so the cuts fall between the mark and the group
    case = gen_cases.Case("cut_align", 5, gen_cases.config(8, 1, 0x2, slot_map=0x0002))
    case.ens_frame(9)
    case.ordinary()
    case.mark()
    case.ordinary(20)
    for length in (1, 2, 3, 4, 5):
        case.cut(length, placeholder=length % 2 == 1)
        case.mixed(10)
    case.mixed(80)
    case.placeholders(118)
    result = chip.run(case.writes, case.ens, case.main, case.ens_hold, case.main_holds)
    assert result.events == chip.EV_MAIN_SYNC_LOST
    assert len(result.output) == result.main_packets == 1 + 156 + 118
    assert result.group_starts == [1 + 156]
    assert result.groups_sent == 1


def test_mapped_slot_without_group():
    case, result = case_result("p36_mixed")
    assert result.events == chip.EV_NO_GROUP
    assert result.output[-3][1:] == chip.NULL_PACKET[1:]


def test_drop_case():
    case, result = case_result("drop")
    assert result.events == chip.EV_FRAME_DROPPED
    assert len(result.frames) == 3


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == gen_cases.BANNER
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_files_are_current(name):
    case, result = case_result(name)
    folder = os.path.join(gen_cases.CASES_DIR, name)
    assert read_hex(os.path.join(folder, "ens.hex")) == case.ens
    assert read_hex(os.path.join(folder, "main.hex")) == case.main
    assert read_hex(os.path.join(folder, "out.hex")) == [v for packet in result.output for v in packet]
    info = read_hex(os.path.join(folder, "info.hex"))
    assert len(info) == len(gen_cases.INFO_NAMES)
    assert info[gen_cases.INFO_NAMES.index("OUT_PACKETS")] == len(result.output)


# ----------------------------------------------------------------------------
# Partition cases
# ----------------------------------------------------------------------------
TX_CASES = {make.__name__[5:]: make for make in gen_tx_cases.CASES}
_tx_cases = {}


def tx_case(name):
    if name not in _tx_cases:
        _tx_cases[name] = TX_CASES[name]()
    return _tx_cases[name]


def read_tx_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == gen_tx_cases.BANNER
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def fixed_training_states(history, values):
    """Plain exciter on the processed packets with the fixes written back: states at each training start."""
    exciter = txmodel.TxModel()
    targets = set()
    states = []
    for data, field_start, label, count in history:
        if count < txmodel.SEGMENT:
            break
        packet = list(data)
        if label is not None:
            if label[1] == 0:
                targets |= {exciter.time + 52 * row + 12 for row in group.TRAIN_ROWS}
            for j in range(len(packet)):
                packet[j] = values.get((label, j), packet[j])
        number = exciter.time // txmodel.SEGMENT
        for j, byte in enumerate(exciter.segment(packet, field_start)):
            if exciter.time in targets:
                states.append(list(exciter.states))
            exciter.push(byte, (number, j, None, False))
    return states


@pytest.mark.parametrize("name", sorted(TX_CASES))
def test_tx_case_files_are_current(name):
    case = tx_case(name)
    folder = os.path.join(gen_tx_cases.CASES_DIR, case.name)
    assert read_tx_hex(os.path.join(folder, "stream.hex")) == case.lines
    assert read_tx_hex(os.path.join(folder, "fixes.hex")) == [gen_tx_cases.fix_word(fix) for fix in case.fixes]
    info = gen_tx_cases.info_of(case)
    assert read_tx_hex(os.path.join(folder, "info.hex")) == [info[key] for key in gen_tx_cases.INFO_NAMES]


@pytest.mark.parametrize("name", sorted(TX_CASES))
def test_tx_case_fixes_zero_the_trellis(name):
    case = tx_case(name)
    values = {(label, j): delta for label, j, delta in case.fixes}
    states = []
    for history in case.partition.epochs:
        states += fixed_training_states(history, values)
    assert len(states) * 12 == len(case.fixes)
    assert all(state == [(0, 0, 0)] * 12 for state in states)


def test_tx_case_unfixed_group_leaves_states_nonzero():
    case = tx_case("stream")
    states = fixed_training_states(case.partition.epochs[0], {})
    assert len(states) == 3
    assert any(state != [(0, 0, 0)] * 12 for state in states)


def test_tx_restart_off_a_rotation_is_refused():
    case = gen_tx_cases.Case("restart", 1)
    case.enable(True)
    case.mark()
    case.main(10)
    case.enable(False)
    case.main(5)
    case.enable(True)
    with pytest.raises(ValueError):
        case.main(gen_tx_cases.FIELD_PACKETS)


def test_tx_group_off_a_slot_is_refused():
    case = gen_tx_cases.Case("slot", 1)
    case.enable(True)
    case.mark()
    case.main(52)
    with pytest.raises(ValueError):
        case.group()


def test_tx_workload_is_the_chip_feed():
    case, result = case_result("workload")
    bytes_only = [line for line in tx_case("workload").lines if line >> gen_tx_cases.OP_SHIFT == 0]
    expected = []
    for packet in result.feed:
        for j, byte in enumerate(packet.data):
            flags = gen_tx_cases.SOP * (j == 0) | gen_tx_cases.FIELD_START * (packet.field_start and j == 0)
            if packet.group_packet is not None:
                flags |= gen_tx_cases.MHE | gen_tx_cases.GROUP_START * (packet.group_packet == 0 and j == 0)
                flags |= gen_tx_cases.INIT * (j == packet.init_index)
            expected.append(flags | byte)
    assert bytes_only == expected
    assert tx_case("workload").fixes == result.fixes


def test_tx_feed_out_of_step_is_refused():
    case, result = case_result("workload")
    replay = gen_tx_cases.Case("feed", 1)
    replay.enable(True)
    replay.mark()
    replay.main(1)
    with pytest.raises(ValueError):
        replay.feed(result.feed[0])
