# ============================================================================
# test_model.py : reference model cases and vector checks
# ============================================================================

import random
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fes_model as model  # noqa: E402
from fes_deskew import ALARM_FLAGS_APART, ALARM_LOCK_LOST, ALARM_OVERFLOW, RUN  # noqa: E402
from fes_mapper import ALARM_MISSING, ALARM_WRONG_CLIENT, Answer, Mapper, Select  # noqa: E402
from fes_overhead import (  # noqa: E402
    IDLE_BLOCK,
    LockPipeline,
    OverheadExtractor,
    OverheadFields,
    OverheadInserter,
    bits,
    crc16,
    crc_passes,
    data_block,
    decode_block0,
    encode_block0,
    encode_block1,
    encode_frame,
    omf_of,
    overhead_ocode,
)
from fes_sequencer import Pace, Sequencer  # noqa: E402
from fes_switch import CA_SEEN, IDLE, LATCHED, WAIT_CA, WAIT_CA_LOW, ReceiveSwitch, vote  # noqa: E402

CASES = ROOT / "tests" / "cases"
NUM_CLIENTS = 16
CALENDAR_A = model.spread_calendar(list(range(NUM_CLIENTS)), NUM_CLIENTS)
CALENDAR_B = [(client * 7 + 3) % NUM_CLIENTS for client in CALENDAR_A]
MF_CYCLES_R1 = 2688
RPF_CRC_TERM = 0xA203
ALL_VALID = [True] * 4
CR_HIGH = [1] * 4
CR_LOW = [0] * 4
C_A = [0] * 4
C_B = [1] * 4


# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
def read_hex(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def polynomial_crc(payload):
    message = 0
    for index in range(64):
        message = (message << 1) | ((payload >> index) & 1)
    message <<= 16
    for degree in range(79, 15, -1):
        if (message >> degree) & 1:
            message ^= 0x18005 << (degree - 16)
    return message


def make_pair(rounds=1, hold_answer=True, near_line=None, far_line=None, arm_frames=(8, 23)):
    near = model.Shim(NUM_CLIENTS, hold_answer=hold_answer, arm_frames=arm_frames)
    far = model.Shim(NUM_CLIENTS, hold_answer=hold_answer, arm_frames=arm_frames)
    for shim in (near, far):
        model.configure(shim, rounds, CALENDAR_A, CALENDAR_B, CALENDAR_A, CALENDAR_B, pace=(1, 1))
        assert shim.write(model.CONTROL, 3)
    return near, far, model.System(near, far, near_line, far_line)


def order_breaks(sink):
    breaks = 0
    for stream in sink.received:
        for previous, current in zip(stream, stream[1:]):
            if current != previous + 1:
                breaks += 1
    return breaks


def running(shim):
    return shim.controller.state == RUN


def switch_near_to_far(near, far, system):
    """Near requests B, far answers once it sees CR; returns at the flip."""
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.flips == 1)


def next_word_is_mfs(shim):
    sequencer = shim.sequencer
    return (2 * sequencer.words) % (sequencer.period * 256) == 0


# ----------------------------------------------------------------------------
# CRC-16 and overhead encoding
# ----------------------------------------------------------------------------
def test_crc_matches_polynomial_division():
    generator = random.Random(7)
    payloads = [0, (1 << 64) - 1] + [1 << index for index in range(64)]
    payloads += [generator.getrandbits(64) for _ in range(200)]
    for payload in payloads:
        assert crc16(payload) == polynomial_crc(payload)


def test_crc_vectors():
    lines = read_hex("crc16.hex")
    assert len(lines) == 64
    payloads = {line >> 16 for line in lines}
    assert 0 in payloads and (1 << 64) - 1 in payloads
    assert sum(1 for payload in payloads if bin(payload).count("1") == 1) >= 16
    for line in lines:
        assert polynomial_crc(line >> 16) == line & 0xFFFF


def test_overhead_vectors():
    lines = read_hex("overhead.hex")
    assert len(lines) == 72
    corrupted = 0
    rpf_set = 0
    for line in lines:
        blocks = [(line >> (66 * index)) & ((1 << 66) - 1) for index in range(8)]
        fields = line >> 528
        decoded = decode_block0(blocks[0])
        frame = bits(fields, 48, 5)
        assert overhead_ocode(blocks[0]) == 0x5
        assert all(overhead_ocode(block) == 0x6 for block in blocks[1:])
        assert decoded.c == bits(fields, 0, 1)
        assert decoded.omf == bits(fields, 1, 1) == omf_of(frame)
        assert decoded.cr == bits(fields, 2, 1)
        assert decoded.ca == bits(fields, 3, 1)
        assert decoded.group == bits(fields, 4, 20)
        assert decoded.phy == bits(fields, 24, 8)
        assert decoded.cal_a == bits(fields, 32, 8)
        assert decoded.cal_b == bits(fields, 40, 8)
        if frame >= 20:
            assert decoded.cal_a == decoded.cal_b == 0
        assert decoded.rpf == bits(fields, 57, 1)
        assert bits(blocks[0], 15, 1) == 0 and bits(blocks[0], 64, 2) == 0
        assert fields >> 58 == 0 and bits(fields, 53, 3) == 0
        crc_bad = bits(fields, 56, 1)
        corrupted += crc_bad
        assert crc_passes(blocks[0], blocks[1]) == (not crc_bad)
        assert blocks[1] & ~(0xFFFF << 10) == blocks[2]
        if decoded.rpf:
            rpf_set += 1
            without = crc16((blocks[0] & ~(1 << 12)) >> 2)
            assert bin(bits(blocks[1], 10, 16) ^ without ^ RPF_CRC_TERM).count("1") == crc_bad
    assert corrupted == 10
    assert rpf_set == 8
    assert [bits(line >> 528, 57, 1) for line in lines] == [0] * 64 + [1] * 8


def test_vectors_match_generator():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run(
            [sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", directory],
            check=True,
            capture_output=True,
        )
        for name in ("crc16.hex", "overhead.hex", "sequencer.hex"):
            assert (Path(directory) / name).read_text() == (CASES / name).read_text(), name


# ----------------------------------------------------------------------------
# Transmit sequencer and pace
# ----------------------------------------------------------------------------
def test_pace_default_and_full_rate():
    pace = Pace()
    carried = sum(1 for _ in range(557056) if pace.step())
    assert carried == 409575
    pace = Pace(5, 5)
    assert all(pace.step() for _ in range(1000))


def test_sequencer_schedule():
    for rounds in (1, 2, 3):
        sequencer = Sequencer(rounds)
        period = 20 * rounds + 1
        holes = []
        for _ in range(2 * period * 256 + 10):
            word = sequencer.next_word()
            for half in range(2):
                stream = 2 * word.index + half
                if word.hole[half]:
                    holes.append(stream)
                    assert word.slots[half] is None
                else:
                    assert word.slots[half] == (stream - stream // period - 1) % 20
            if word.mfs:
                assert word.hole == (1, 0)
                assert (2 * word.index) % (period * 256) == 0
            slots = sequencer.position_slots(word)
            for half in range(2):
                for phy in range(4):
                    slot = slots[4 * half + phy]
                    if word.slots[half] is not None:
                        assert slot == 4 * word.slots[half] + phy
        assert all(second - first == period for first, second in zip(holes, holes[1:]))
        assert {hole % 2 for hole in holes} == {0, 1}


def test_sequencer_vectors():
    lines = read_hex("sequencer.hex")
    words = len(lines) // 2
    for offset, rounds in ((0, 1), (words, 2)):
        sequencer = Sequencer(rounds)
        for line in lines[offset:offset + words]:
            word = sequencer.next_word()
            assert line >> 72 == rounds
            assert bits(line, 64, 2) == word.hole[0] | (word.hole[1] << 1)
            assert bits(line, 66, 1) == word.mfs
            for index, slot in enumerate(sequencer.position_slots(word)):
                assert bits(line, 8 * index, 8) == (0xFF if slot is None else slot)


# ----------------------------------------------------------------------------
# Receive lock
# ----------------------------------------------------------------------------
def overhead_stream(rounds, multiframes, start_frame=0, payload=0x1234):
    inserter = OverheadInserter(phy=2, group=0x12345)
    stream = []
    holes = multiframes * 256
    for hole in range(start_frame * 8, start_frame * 8 + holes):
        inserter.index = hole % 8
        inserter.frame = (hole // 8) % 32
        stream.append(inserter.fill(0, 0, 1, 0))
        stream += [data_block(payload + count) for count in range(20 * rounds)]
    return stream


def test_frame_and_multiframe_lock():
    rounds = 1
    extractor = OverheadExtractor(rounds)
    passed = []
    frame_lock_at = None
    mf_lock_at = None
    mf_lock_frame = None
    for index, block in enumerate(overhead_stream(rounds, 2, start_frame=5)):
        received = extractor.push(block)
        if received is not None:
            passed.append(received)
        if extractor.status.frame_lock and frame_lock_at is None:
            frame_lock_at = index
        if extractor.status.mf_lock and mf_lock_at is None:
            mf_lock_at = index
            mf_lock_frame = extractor.status.frame
    period = 21

    # The change at frame 16 starts a candidate, and the change at frame 0
    # confirms it
    assert frame_lock_at == 3 * period
    assert mf_lock_at == (32 - 5) * 8 * period
    assert mf_lock_frame == 0
    assert extractor.status.frame == (5 + 2 * 32 - 1) % 32
    assert extractor.status.oh_valid
    assert extractor.status.fields.phy == 2
    assert extractor.status.fields.cr == 1
    assert extractor.status.crc_errors == 0
    assert sum(received.mfs for received in passed) == 2
    assert all(overhead_ocode(received.block) is None for received in passed)


def test_lock_loss_after_four_bad_overhead_blocks():
    rounds = 1
    stream = overhead_stream(rounds, 1)
    extractor = OverheadExtractor(rounds)
    for block in stream[:40 * 21]:
        extractor.push(block)
    assert extractor.status.frame_lock
    damaged = stream[40 * 21:]
    for count in range(4):
        damaged[count * 21] = IDLE_BLOCK
    for count, block in enumerate(damaged[:3 * 21 + 1]):
        extractor.push(block)
    assert not extractor.status.frame_lock
    assert extractor.status.lock_losses == 1


def lock_run(stream, blocks_per_cycle=2):
    """Lock after each cycle's blocks, with dsk_locked and the RPF of a hole
    word on bus_tx in that cycle, as the pipeline gives them."""
    extractor = OverheadExtractor(1)
    lock = LockPipeline()
    decided, shown, rpf = [], [], []
    for start in range(0, len(stream), blocks_per_cycle):
        for block in stream[start:start + blocks_per_cycle]:
            extractor.push(block)
        lock.step(extractor.status.frame_lock and extractor.status.mf_lock)
        decided.append(extractor.status.frame_lock and extractor.status.mf_lock)
        shown.append(lock.shown())
        rpf.append(lock.rpf())
    return decided, shown, rpf


def changes(values):
    return [cycle for cycle in range(1, len(values)) if values[cycle] != values[cycle - 1]]


def lock_gain_and_loss_stream():
    """Lock at frame 0, lost by two OMF errors at frames 30 and 31 of that
    multiframe, and found again at frame 0 two multiframes on."""
    stream = overhead_stream(1, 3, start_frame=6)
    for frame in (30, 31):
        position = (32 + frame - 6) * 8 * 21
        stream[position] ^= 1 << 11
        stream[position + 21] = encode_frame(decode_block0(stream[position]))[1]
    return stream


def test_lock_state_latency():
    decided, shown, _ = lock_run(lock_gain_and_loss_stream())
    deciding = changes(decided)
    assert len(deciding) == 3
    assert [decided[cycle] for cycle in deciding] == [True, False, True]
    assert changes(shown) == [cycle + 3 for cycle in deciding]
    for cycle in deciding:
        assert shown[cycle + 2] == decided[cycle - 1] and shown[cycle + 3] == decided[cycle]

    # The same holds at one block a cycle
    decided, shown, _ = lock_run(lock_gain_and_loss_stream(), blocks_per_cycle=1)
    assert changes(shown) == [cycle + 3 for cycle in changes(decided)]


def test_rpf_sample_cycle():
    decided, _, rpf = lock_run(lock_gain_and_loss_stream())
    deciding = changes(decided)
    for cycle in deciding:
        before = int(not decided[cycle - 1])
        after = int(not decided[cycle])
        assert [rpf[cycle + offset] for offset in range(-3, 6)] == [before] * 5 + [after] * 4

    # A block 0 formed at each cycle near the gain carries that RPF, and its
    # block 1 carries the CRC of the bit sent, 0xA203 apart from RPF 0
    gained = deciding[0]
    for hole_cycle in (gained + 1, gained + 2):
        inserter = OverheadInserter(phy=1, group=0x2468A)
        block0 = inserter.fill(1, 0, 1, 1, rpf[hole_cycle])
        block1 = inserter.fill(0, 0, 0, 0)
        assert bits(block0, 12, 1) == (1 if hole_cycle == gained + 1 else 0)
        assert crc_passes(block0, block1)
        without = crc16((block0 & ~(1 << 12)) >> 2)
        assert bits(block1, 10, 16) == without ^ (RPF_CRC_TERM if bits(block0, 12, 1) else 0)


def test_shim_sends_rpf_from_delayed_lock():
    sent = []

    def record(phy, index, block):
        if phy == 0 and overhead_ocode(block) == 0x5:
            sent.append((near.cycle - 1, bits(block, 12, 1)))
        return block

    near, far, system = make_pair(near_line=model.Line(hook=record))

    deciding = []
    last = [False]

    def watch():
        status = near.extractors[0].status
        locked = status.frame_lock and status.mf_lock
        if locked != last[0]:
            deciding.append(near.cycle - 1)
            last[0] = locked
        return False

    system.run(2 * MF_CYCLES_R1, until=watch)
    assert len(deciding) == 1
    assert sent and all(rpf == (0 if cycle >= deciding[0] + 2 else 1) for cycle, rpf in sent)
    assert {rpf for _, rpf in sent} == {0, 1}


def test_crc_error_takes_no_field():
    rounds = 1
    stream = overhead_stream(rounds, 1)
    extractor = OverheadExtractor(rounds)
    for block in stream[:16 * 8 * 21]:
        extractor.push(block)
    errors = extractor.status.crc_errors
    block0 = stream[16 * 8 * 21]
    stream[16 * 8 * 21] = block0 ^ (1 << 13)
    for block in stream[16 * 8 * 21:17 * 8 * 21]:
        extractor.push(block)
    assert extractor.status.crc_errors == errors + 1
    assert extractor.status.fields.cr == 1


def replace_block0(stream, position, ocode=0x7, block1=True, **changes):
    """Give the block 0 at position an O-code and field changes, and block 1
    the CRC of the new block 0, or keep the block 1 first sent."""
    fields = decode_block0(stream[position])
    for name, value in changes.items():
        setattr(fields, name, value)
    block0 = (encode_block0(fields) & ~(0xF << 36)) | (ocode << 36)
    stream[position] = block0
    if block1:
        stream[position + 21] = encode_block1(block0)


def test_wrong_ocode_block0_gives_multiframe_lock_and_fields():
    period = 21
    stream = overhead_stream(1, 2, start_frame=6)
    start = (16 - 6) * 8 * period
    gain = (32 - 6) * 8 * period
    replace_block0(stream, start)
    replace_block0(stream, gain, cr=0, phy=9, cal_a=0xA5)
    extractor = OverheadExtractor(1)
    for block in stream[:gain]:
        extractor.push(block)
    status = extractor.status
    assert status.frame_lock and not status.mf_lock
    errors = status.crc_errors

    # The OMF change of one starts the candidate at frame 16, and that of the
    # other confirms it, giving multiframe lock at frame 0
    extractor.push(stream[gain])
    assert status.frame_lock and status.mf_lock and status.frame == 0

    # Its CRC passes at block 1, so its fields are taken
    for block in stream[gain + 1:gain + period + 1]:
        extractor.push(block)
    assert status.crc_errors == errors
    assert (status.fields.cr, status.fields.phy, status.cal_a[0]) == (0, 9, 0xA5)

    for block in stream[gain + period + 1:]:
        extractor.push(block)
    assert status.frame_lock and status.mf_lock and status.frame == 5
    assert status.crc_errors == errors and status.lock_losses == 0


def test_wrong_ocode_block0_counts_toward_omf_mismatch():
    period = 21
    for ocodes in ((0x7, 0x5), (0x5, 0x7), (0x7, 0x7)):
        stream = overhead_stream(1, 2, start_frame=6)
        for frame, ocode in zip((30, 31), ocodes):
            replace_block0(stream, (32 + frame - 6) * 8 * period, ocode, omf=1 - omf_of(frame))
        extractor = OverheadExtractor(1)
        gained = (32 - 6) * 8 * period
        lost_at = None
        for position, block in enumerate(stream):
            extractor.push(block)
            if position == gained:
                assert extractor.status.mf_lock and extractor.status.frame == 0, ocodes
            if position > gained and lost_at is None and not extractor.status.mf_lock:
                lost_at = position
        assert lost_at == (32 + 31 - 6) * 8 * period, ocodes
        assert extractor.status.frame_lock and extractor.status.crc_errors == 0

        # A bad block 0 in two frames in a row also loses frame lock there
        assert extractor.status.lock_losses == (1 if ocodes == (0x7, 0x7) else 0), ocodes


def test_wrong_ocode_block0_fails_crc_of_block_sent():
    period = 21
    stream = overhead_stream(1, 2, start_frame=14)
    position = (64 - 14) * 8 * period
    replace_block0(stream, position, block1=False, c=1)
    extractor = OverheadExtractor(1)
    for block in stream[:position]:
        extractor.push(block)
    status = extractor.status
    assert status.mf_lock and status.frame == 31
    errors = status.crc_errors

    # The mfs of frame 0 carries its C bit, but its CRC fails, so no field is taken
    extractor.push(stream[position])
    received = extractor.push(stream[position + 1])
    assert (received.mfs, received.cbit) == (1, 1)
    for block in stream[position + 2:position + period + 1]:
        extractor.push(block)
    assert status.crc_errors == errors + 1
    assert status.fields.c == 0
    assert status.frame_lock and status.mf_lock and status.frame == 0


def stream_frames(rounds, multiframes, start_frame=0):
    """Frame number of every block of overhead_stream, as the far end sent it."""
    frame_blocks = 8 * (20 * rounds + 1)
    return [(start_frame + position // frame_blocks) % 32 for position in range(multiframes * 32 * frame_blocks)]


def lock_trace(stream):
    """Frame lock, multiframe lock and frame number after each block."""
    extractor = OverheadExtractor(1)
    trace = []
    for block in stream:
        extractor.push(block)
        status = extractor.status
        trace.append((status.frame_lock, status.mf_lock, status.frame))
    return extractor, trace


def wrong_frames(trace, truth, start=0):
    """Positions from start on where multiframe lock holds another frame number than the one sent."""
    return [position for position in range(start, len(trace))
            if trace[position][1] and trace[position][2] != truth[position]]


def test_one_omf_error_near_a_change_gives_true_frame():
    period = 21
    frame_blocks = 8 * period

    # Errored frame, then the gain in frames from the start and its frame number
    gains = {15: (39, 16), 16: (38, 16), 31: (39, 0), 0: (38, 0)}
    for error, (gain_frames, gain_frame) in gains.items():
        start = (error - 6) % 32
        stream = overhead_stream(1, 2, start_frame=start)
        error_at = ((error - start) % 32) * frame_blocks
        replace_block0(stream, error_at, 0x5, omf=1 - omf_of(error))
        extractor, trace = lock_trace(stream)
        assert trace[3 * period - 1][0] is False and trace[3 * period][0] is True, error
        assert trace[error_at][:2] == (True, False), error
        assert wrong_frames(trace, stream_frames(1, 2, start)) == [], error

        # The error only delays the gain to the next change that completes 16 frames
        gained = [position for position in range(len(trace)) if trace[position][1]][0]
        assert (gained, trace[gained][2]) == (gain_frames * frame_blocks, gain_frame), error
        assert all(locked for _, locked, _ in trace[gained:]), error
        assert extractor.status.lock_losses == 0 and extractor.status.crc_errors == 0, error


def test_two_omf_errors_around_a_change_lose_and_regain_lock():
    period = 21
    frame_blocks = 8 * period
    start = 6

    # Errored frames, from the multiframe after the gain, then the loss and the
    # gain after it in frames from the start. Frames 15 and 16 of that
    # multiframe fall in the 16 frames after the gain, so the next is used.
    cases = {(15, 16): (64 + 16 - start, 96 + 16 - start), (31, 0): (64 - start, 96 - start)}
    for errors, (lost_frames, regain_frames) in cases.items():
        stream = overhead_stream(1, 4, start_frame=start)
        for frame in errors:
            offset = 32 + (frame - start) % 32 + (32 if errors == (15, 16) else 0)
            replace_block0(stream, offset * frame_blocks, 0x5, omf=1 - omf_of(frame))
        extractor, trace = lock_trace(stream)
        assert wrong_frames(trace, stream_frames(1, 4, start)) == [], errors

        # Gain at frame 0, loss at the second error, gain again at the true frame
        mf_lock = [locked for _, locked, _ in trace]
        assert changes(mf_lock) == [(32 - start) * frame_blocks, lost_frames * frame_blocks,
                                    regain_frames * frame_blocks], errors
        assert trace[(32 - start) * frame_blocks][2] == 0, errors
        regained = regain_frames * frame_blocks
        assert trace[regained][2] == stream_frames(1, 4, start)[regained], errors
        assert all(frame_lock for frame_lock, _, _ in trace[3 * period:]), errors
        assert extractor.status.lock_losses == 0 and extractor.status.crc_errors == 0, errors


def test_far_end_restart_on_old_grid_relocks_on_new_stream():
    period = 21
    frame_blocks = 8 * period
    start = 6
    new_start = 20
    for index in range(1, 8):
        # New block 0 where the old stream sends overhead block index
        restart = (34 * 8 + index) * period
        old = overhead_stream(1, 2, start_frame=start)
        new = overhead_stream(1, 2, start_frame=new_start, payload=0x5678)
        stream = old[:restart] + new
        truth = stream_frames(1, 2, start)[:restart] + stream_frames(1, 2, new_start)
        extractor, trace = lock_trace(stream)
        assert trace[restart - 1][:2] == (True, True), index

        # Index 0 now falls on O-code 6, so the second such block 0 loses
        # frame lock, and hunting finds the next new block 0
        lost = restart + (16 - index) * period
        relocked = restart + 19 * period
        frame_lock = [locked for locked, _, _ in trace]
        assert [position for position in changes(frame_lock) if position >= restart] == [lost, relocked], index
        assert extractor.status.lock_losses == 1, index

        # The new stream gives multiframe lock with the true frame
        mf_lock = [locked for _, locked, _ in trace]
        regained = restart + 28 * frame_blocks
        assert [position for position in changes(mf_lock) if position >= restart] == [lost, regained], index
        assert trace[regained][2] == truth[regained] == 16, index
        assert wrong_frames(trace, truth, lost) == [], index


def test_lock_one_frame_off_from_two_omf_errors_is_lost():
    period = 21
    frame_blocks = 8 * period

    # Start frame and errored frames, then the gain, loss and regain in frames
    # from the start. Errors at 15 and 31 give frame 0 at the true 31; errors
    # at 0 and 16 give frame 16 at the true 17.
    cases = {(4, 15, 31): (27, 43, 76), (21, 0, 16): (28, 43, 75)}
    for (start, *errors), (gain, loss, regain) in cases.items():
        stream = overhead_stream(1, 4, start_frame=start)
        for frame in errors:
            offset = (frame - start) % 32
            replace_block0(stream, offset * frame_blocks, 0x5, omf=1 - omf_of(frame))
        truth = stream_frames(1, 4, start)
        extractor, trace = lock_trace(stream)
        mf_lock = [locked for _, locked, _ in trace]
        assert changes(mf_lock) == [gain * frame_blocks, loss * frame_blocks, regain * frame_blocks], errors
        assert trace[gain * frame_blocks][2] != truth[gain * frame_blocks], errors

        # Lost by the next frame 0 or 16, so no multiframe start is flagged on it
        assert loss - gain <= 16, errors
        assert all(trace[frame * frame_blocks][2] != 0 for frame in range(gain + 1, loss)), errors
        assert wrong_frames(trace, truth, loss * frame_blocks) == [], errors
        assert trace[regain * frame_blocks][2] == truth[regain * frame_blocks], errors
        assert all(frame_lock for frame_lock, _, _ in trace[3 * period:]), errors


def test_far_end_restart_one_frame_off_loses_multiframe_lock():
    period = 21
    frame_blocks = 8 * period
    start = 6

    # Old frame of the new block 0 of frame 0, then the loss and the regain in
    # frames from the restart
    cases = {1: (31, 64), 31: (16, 48)}
    for old_frame, (loss, regain) in cases.items():
        restart = (64 + old_frame - start) * frame_blocks
        old = overhead_stream(1, 3, start_frame=start)
        new = overhead_stream(1, 3, start_frame=0, payload=0x5678)
        stream = old[:restart] + new
        truth = stream_frames(1, 3, start)[:restart] + stream_frames(1, 3, 0)
        extractor, trace = lock_trace(stream)
        assert trace[restart - 1][:2] == (True, True), old_frame

        # Frame lock holds, since block 0 stays on its position
        frame_lock = [locked for locked, _, _ in trace]
        assert [position for position in changes(frame_lock) if position >= restart] == [], old_frame
        assert extractor.status.lock_losses == 0, old_frame

        mf_lock = [locked for _, locked, _ in trace]
        lost = restart + loss * frame_blocks
        regained = restart + regain * frame_blocks
        assert [position for position in changes(mf_lock) if position >= restart] == [lost, regained], old_frame
        assert trace[regained][2] == truth[regained], old_frame
        assert wrong_frames(trace, truth, lost) == [], old_frame


def test_omf_errors_in_lock_first_16_frames_and_16_apart():
    period = 21
    frame_blocks = 8 * period
    start = 6
    gain = 32 - start

    # Errored frames after the gain at frame 0, and the loss, in frames from the gain
    cases = {(16,): 16, (17,): None, (20, 36): 36, (20, 35): None, (20, 37): None, (20, 21): 21}
    for errors, loss in cases.items():
        stream = overhead_stream(1, 3, start_frame=start)
        for frame in errors:
            replace_block0(stream, (gain + frame) * frame_blocks, 0x5, omf=1 - omf_of(frame % 32))
        extractor, trace = lock_trace(stream)
        mf_lock = [locked for _, locked, _ in trace]
        lost = [position for position in changes(mf_lock) if position > gain * frame_blocks]
        if loss is None:
            assert lost == [], errors
        else:
            assert lost[0] == (gain + loss) * frame_blocks, errors


# ----------------------------------------------------------------------------
# Mapper
# ----------------------------------------------------------------------------
def test_mapper_receive_drop_and_pack():
    mapper = Mapper(NUM_CLIENTS)
    for client in (1, 2, 3):
        mapper.contexts[client].enable = True
    blocks = [data_block(position) for position in range(8)]
    blocks[5] = IDLE_BLOCK
    selects = [Select(True, 1), Select(False, 1), Select(True, 2), Select(True, 4),
               Select(True, 3), Select(True, 3), Select(True, 2), Select(True, 1)]
    valid = [True] * 8
    valid[7] = False
    lanes = mapper.receive(blocks, valid, selects)
    assert [(lane.lane, lane.position, lane.client) for lane in lanes] == [(0, 0, 1), (1, 2, 2), (2, 4, 3), (3, 6, 2)]
    assert mapper.contexts[3].rx_idles == 1
    assert mapper.contexts[2].rx_blocks == 2
    assert mapper.contexts[4].rx_blocks == 0


def test_mapper_request_expand_and_counters():
    mapper = Mapper(NUM_CLIENTS)
    for client in (1, 2, 5):
        mapper.contexts[client].enable = True
    selects = [Select(True, 5), Select(True, 1), Select(False, 0), Select(True, 2),
               Select(True, 9), Select(True, 1), Select(True, 2), Select(True, 5)]
    grants = mapper.request(True, (0, 1), selects)
    assert [(grant.lane, grant.position, grant.client) for grant in grants] == [(0, 0, 5), (1, 1, 1), (2, 3, 2)]
    answers = {0: Answer(True, 5, data_block(50)), 1: Answer(False, 1), 2: Answer(True, 3, data_block(7))}
    blocks = mapper.expand(grants, answers)
    assert blocks[0] == data_block(50)
    assert blocks[1:] == [IDLE_BLOCK] * 7
    assert mapper.contexts[5].tx_blocks == 1
    assert mapper.contexts[1].tx_idles == 1 and mapper.contexts[1].alarm == ALARM_MISSING
    assert mapper.contexts[2].tx_idles == 1 and mapper.contexts[2].alarm == ALARM_WRONG_CLIENT
    assert mapper.request(False, (0, 0), selects) == []


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_register_refusals():
    shim = model.Shim(NUM_CLIENTS)
    assert shim.read(0) == 0x46455302
    assert not shim.write(model.ROUNDS, 0)
    assert not shim.write(model.PACE_NUM, model.PACE_DEN_DEFAULT + 1)
    assert not shim.write(model.PACE_DEN, 0)
    assert not shim.write(model.TX_CAL[0], 0x100 | NUM_CLIENTS)
    assert not shim.write(model.TX_CAL[0], 0x200)
    assert not shim.write(model.SWITCH_CMD, model.TX_REQUEST | model.TX_CANCEL)
    assert not shim.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert shim.write(model.TX_CAL[0] + 4 * 37, 0x105)
    assert shim.inserters[1].cal_a[9] == 0x85
    assert shim.write(model.CONTROL, 1)
    assert not shim.write(model.ROUNDS, 4)
    assert not shim.write(model.PACE_NUM, 1)
    assert not shim.write(model.TX_CAL[0], 0x101)
    assert shim.write(model.TX_CAL[1], 0x101)


# ----------------------------------------------------------------------------
# End to end at several skews
# ----------------------------------------------------------------------------
def test_end_to_end_at_skew():
    for skew in ((0, 0, 0, 0), (0, 469, 3, 231), (900, 0, 451, 17)):
        near, far, system = make_pair(near_line=model.Line(skew))
        system.run(3 * MF_CYCLES_R1 + 2000)
        assert running(far)
        assert far.read(model.DESKEW_STATUS) & 0xFFFF == 0xFF2
        assert far.read(model.ALARMS) == 0
        assert far.sink.wrong_client == 0
        assert order_breaks(far.sink) == 0
        assert sum(len(stream) for stream in far.sink.received) > 8 * 1500


def test_skew_beyond_buffer_overflows():
    near, far, system = make_pair(near_line=model.Line((0, 0, 0, 1000)))
    system.run(3 * MF_CYCLES_R1)
    assert far.read(model.ALARMS) & ALARM_OVERFLOW
    assert far.controller.rearms >= 1


# ----------------------------------------------------------------------------
# Design review cases
# ----------------------------------------------------------------------------
def test_r1_client_order_at_both_hole_phases():
    near, far, system = make_pair()
    calendar = [None] * 80
    calendar[4] = 0
    calendar[1] = 0
    for shim in (near, far):
        assert shim.write(model.CONTROL, 0)
        for slot in range(80):
            value = 0 if calendar[slot] is None else 0x100 | calendar[slot]
            assert shim.write(model.TX_CAL[0] + 4 * slot, value)
            assert shim.write(model.RX_CAL[0] + 4 * slot, value)
        assert shim.write(model.CONTROL, 3)

    split = 0
    shared = 0
    sequencer = model.Sequencer(1)
    for _ in range(4 * MF_CYCLES_R1):
        slots = sequencer.position_slots(sequencer.next_word())
        if 1 in slots and 4 in slots:
            shared += 1
        elif 1 in slots and None in slots:
            split += 1
    assert split > 100 and shared > 100

    system.run(4 * MF_CYCLES_R1)
    received = far.sink.received[0]
    assert len(received) > 1000
    assert received == list(range(received[0], received[0] + len(received)))

    # Packing PHY first, as first planned, reverses pairs at one hole phase
    positions = [4 * half + phy for phy in range(4) for half in range(2)]
    reversed_pairs = 0
    sequencer = model.Sequencer(1)
    for _ in range(MF_CYCLES_R1):
        word = sequencer.next_word()
        slots = sequencer.position_slots(word)
        if 1 in slots and 4 in slots:
            if positions.index(slots.index(4)) < positions.index(slots.index(1)):
                reversed_pairs += 1
    assert reversed_pairs > 0


def test_r2_switch_under_traffic():
    near, far, system = make_pair()
    system.run(MF_CYCLES_R1 + 1500)
    switch_near_to_far(near, far, system)
    flip_cycle = near.cycle
    system.run(2 * MF_CYCLES_R1)
    assert near.tx_cbits[0] == 0 and near.tx_cbits[-1] == 1
    assert near.tx_cbits == sorted(near.tx_cbits)
    assert far.rx_switch.flips == 1 and far.rx_switch.active == 1
    assert far.sink.wrong_client == 0
    assert order_breaks(far.sink) == 0
    assert far.read(model.ALARMS) == 0
    assert near.cycle > flip_cycle


def test_r2_answer_cleared_before_boundary_at_short_frames():
    near, far, system = make_pair(hold_answer=False)
    system.run(MF_CYCLES_R1 + 1500)
    switch_near_to_far(near, far, system)
    system.run(2 * MF_CYCLES_R1)
    assert near.tx_switch.active == 1
    assert far.rx_switch.flips == 0
    assert far.sink.wrong_client > 0
    assert far.read(model.ALARMS) & 0xF0 == 0xF0


def test_r3_standby_writes_and_stale_acknowledge():
    near, far, system = make_pair()
    system.run(MF_CYCLES_R1 + 1500)
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert not near.write(model.TX_CAL[1] + 4 * 37, 0x101)
    assert not near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.state == CA_SEEN)
    assert not near.write(model.TX_CAL[1] + 4 * 37, 0x101)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.flips == 1)
    assert not near.write(model.TX_CAL[1] + 4 * 37, 0x101)
    assert near.write(model.TX_CAL[0] + 4 * 37, 0x101)

    # Second request while the old CA is still seen high on every PHY
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert all(status.fields.ca for status in (extractor.status for extractor in near.extractors))
    system.run(4 * MF_CYCLES_R1)
    assert near.tx_switch.state == WAIT_CA
    assert near.tx_switch.flips == 1
    assert far.rx_switch.ca == 0


def test_r9_one_phy_c_corrupted_at_switch():
    state = {"done": False}

    def corrupt(phy, index, block):
        if phy == 2 and not state["done"] and overhead_ocode(block) == 0x5 and bits(block, 10, 1):
            state["done"] = True
            return block ^ (1 << 10)
        return block

    near, far, system = make_pair(near_line=model.Line(hook=corrupt))
    system.run(MF_CYCLES_R1 + 1500)
    switch_near_to_far(near, far, system)
    system.run(2 * MF_CYCLES_R1)
    assert state["done"]
    assert far.rx_switch.flips == 1
    assert far.sink.wrong_client == 0
    assert order_breaks(far.sink) == 0
    assert far.read(model.ALARMS) == 0x4 << 4
    assert far.extractors[2].status.crc_errors == 1


def test_r10_arm_window():
    late = 200
    overflows_without_window = 0
    for delay in (0, 30, 60, 95, 150, 900):
        for window in ((8, 23), (0, 31)):
            near, far, system = make_pair(near_line=model.Line((0, 0, 0, late)), arm_frames=window)
            assert far.write(model.CONTROL, 1)
            first = far.extractors[0].status
            last = far.extractors[3].status
            assert system.run(3 * MF_CYCLES_R1, until=lambda: first.mf_lock and first.frame == 0 and last.frame == 31)
            system.run(delay)
            assert far.write(model.CONTROL, 3)
            system.run(2 * MF_CYCLES_R1)
            alarms = far.read(model.ALARMS)
            if window == (8, 23):
                assert alarms == 0, (delay, alarms)
                assert far.controller.arms == 1 and running(far)
            elif alarms & ALARM_OVERFLOW:
                overflows_without_window += 1
    assert overflows_without_window >= 3


# ----------------------------------------------------------------------------
# Second review cases
# ----------------------------------------------------------------------------
def test_far_end_reset_rearms_and_places_slots():
    near, far, system = make_pair()
    system.run(2 * MF_CYCLES_R1 + 1000)
    assert running(near)
    far.reset()
    model.configure(far, 1, CALENDAR_A, CALENDAR_B, CALENDAR_A, CALENDAR_B, pace=(1, 1))
    system.run(700)
    assert far.write(model.CONTROL, 3)
    assert system.run(4 * MF_CYCLES_R1, until=lambda: near.controller.state != RUN)
    assert near.read(model.ALARMS) & (ALARM_LOCK_LOST | ALARM_FLAGS_APART)
    assert system.run(4 * MF_CYCLES_R1, until=lambda: running(near))
    near.sink = model.ClientSink(NUM_CLIENTS)
    system.run(2 * MF_CYCLES_R1)
    assert near.controller.rearms == 1
    assert near.sink.wrong_client == 0
    assert order_breaks(near.sink) == 0
    assert sum(len(stream) for stream in near.sink.received) > 8 * 4000


def test_core_reset_alone_on_calendar_b():
    near, far, system = make_pair()
    system.run(MF_CYCLES_R1 + 1500)
    switch_near_to_far(near, far, system)
    assert far.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.rx_switch.cr_seen)
    assert near.write(model.SWITCH_CMD, model.RX_READY)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.tx_switch.flips == 1)
    system.run(2 * MF_CYCLES_R1)
    assert near.rx_switch.active == 1 and far.rx_switch.active == 1

    # Near core alone in reset, then programmed again with both receive calendars
    near.reset()
    model.configure(near, 1, CALENDAR_A, CALENDAR_B, CALENDAR_A, CALENDAR_B, pace=(1, 1))
    assert near.write(model.CONTROL, 3)
    far_arms = far.controller.arms
    assert system.run(6 * MF_CYCLES_R1, until=lambda: running(near) and far.controller.arms > far_arms
                      and running(far))
    assert near.tx_cbits[0] == 0
    assert near.rx_switch.active == 1 and near.rx_switch.ca == 0
    assert far.rx_switch.active == 0 and far.tx_switch.active == 1
    assert far.rx_switch.flips == 1
    near.sink = model.ClientSink(NUM_CLIENTS)
    far.sink = model.ClientSink(NUM_CLIENTS)
    system.run(2 * MF_CYCLES_R1)
    for shim in (near, far):
        assert shim.sink.wrong_client == 0
        assert order_breaks(shim.sink) == 0


def test_acknowledge_only_after_rx_ready():
    near, far, system = make_pair()
    system.run(MF_CYCLES_R1 + 1500)
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    assert far.write(model.RX_CAL[1] + 4 * 11, 0x100 | CALENDAR_B[11])
    system.run(3 * MF_CYCLES_R1)
    assert far.rx_switch.ca == 0 and near.tx_switch.state == WAIT_CA
    assert near.tx_switch.flips == 0

    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert not far.write(model.SWITCH_CMD, model.RX_READY)
    assert not far.write(model.RX_CAL[1] + 4 * 11, 0x100 | CALENDAR_B[11])
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.flips == 1)
    assert system.run(2 * MF_CYCLES_R1, until=lambda: not far.rx_switch.answered)
    assert far.write(model.RX_CAL[0] + 4 * 11, 0x100 | CALENDAR_A[11])
    assert not far.write(model.RX_CAL[1] + 4 * 11, 0x100 | CALENDAR_B[11])


def arm_and_read(switch, boundaries, cbits=C_A):
    """Arm, read word 0 of the first multiframe, then pass receive boundaries."""
    switch.arm(cbits)
    switch.boundary(cbits)
    for _ in range(boundaries):
        switch.boundary(cbits)


def test_receive_switch_request_pending_across_arm():
    switch = ReceiveSwitch(hold_answer=True)
    arm_and_read(switch, 2)
    assert not switch.answered

    # A request not answered before the arm can be answered after it
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.cr_seen and not switch.answered
    switch.arm(C_A)
    assert not switch.answered and switch.ca == 0
    assert switch.calendar_writable(1, 1)
    assert switch.ready()
    assert switch.ca == 1 and switch.answered
    assert not switch.calendar_writable(1, 1)

    # An answer with CA sent stays answered across the arm
    arm_and_read(switch, 3)
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.answered and switch.ca == 1
    assert not switch.calendar_writable(1, 1)
    switch.observe(ALL_VALID, CR_LOW)
    assert switch.ca == 0 and switch.answered
    switch.boundary(C_A)
    assert not switch.answered

    # Once CA has dropped, an arm releases the answer
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.ready()
    switch.observe(ALL_VALID, CR_LOW)
    assert switch.ca == 0 and switch.answered
    switch.arm(C_A)
    assert not switch.answered and switch.calendar_writable(1, 1)


def test_receive_switch_reset_window_holds_answer():
    # After a core reset the first arm holds the answer for two boundaries,
    # and the far end may flip at either
    for flip_at in (None, 1, 2):
        switch = ReceiveSwitch(hold_answer=True)
        switch.observe(ALL_VALID, CR_HIGH)
        switch.arm(C_A)
        assert switch.answered and switch.ca == 0, flip_at
        assert not switch.calendar_writable(1, 1), flip_at
        switch.boundary(C_A)
        for boundary in (1, 2):
            assert switch.answered, (flip_at, boundary)
            switch.boundary(C_B if flip_at is not None and boundary >= flip_at else C_A)
        assert not switch.answered, flip_at
        assert switch.flips == (0 if flip_at is None else 1), flip_at
        assert switch.mismatch == 0, flip_at

        # The window has closed, so the next arm holds nothing
        switch.arm(C_B if flip_at else C_A)
        assert not switch.answered, flip_at

    # CR seen low releases the answer at the first boundary and closes the window
    switch = ReceiveSwitch(hold_answer=True)
    arm_and_read(switch, 0)
    switch.observe(ALL_VALID, CR_LOW)
    assert switch.answered
    switch.boundary(C_A)
    assert not switch.answered
    switch.arm(C_A)
    assert not switch.answered

    # An answer given before the arm waits for CR low
    switch = ReceiveSwitch(hold_answer=True)
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.ready()
    arm_and_read(switch, 3)
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.answered and switch.ca == 1
    switch.observe(ALL_VALID, CR_LOW)
    switch.boundary(C_A)
    assert not switch.answered

    # The arm clears CR low seen before it, so the window alone releases
    switch = ReceiveSwitch(hold_answer=True)
    switch.observe(ALL_VALID, CR_HIGH)
    assert switch.ready()
    switch.observe(ALL_VALID, CR_LOW)
    arm_and_read(switch, 1)
    assert switch.answered
    switch.boundary(C_A)
    assert not switch.answered


def test_request_pending_across_rearm_is_answered():
    near, far, system = make_pair()
    assert system.run(4 * MF_CYCLES_R1, until=lambda: running(near) and running(far))
    system.run(2 * MF_CYCLES_R1 + 100)
    assert not far.rx_switch.answered

    # Far receive side armed again, without a core reset, while the request is open
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    arms = far.controller.arms
    assert far.write(model.CONTROL, 1)
    system.run(1)
    assert far.write(model.CONTROL, 3)
    assert system.run(2 * MF_CYCLES_R1, until=lambda: far.controller.arms > arms and running(far))
    assert not far.rx_switch.answered and far.rx_switch.ca == 0

    # Software still prepares the standby calendar and answers
    assert far.write(model.RX_CAL[1] + 4 * 11, 0x100 | CALENDAR_B[11])
    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert far.rx_switch.ca == 1
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.flips == 1)
    far.sink = model.ClientSink(NUM_CLIENTS)
    system.run(2 * MF_CYCLES_R1)
    assert far.rx_switch.flips == 1 and far.rx_switch.active == 1
    assert far.sink.wrong_client == 0
    assert order_breaks(far.sink) == 0
    assert far.read(model.ALARMS) & 0xF0 == 0


def test_cancel_until_latched():
    near, far, system = make_pair()
    system.run(MF_CYCLES_R1 + 1500)
    assert not near.write(model.SWITCH_CMD, model.TX_CANCEL)
    for stop in (WAIT_CA_LOW, WAIT_CA, CA_SEEN):
        assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
        if stop != WAIT_CA_LOW:
            assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
            if stop == CA_SEEN:
                assert far.write(model.SWITCH_CMD, model.RX_READY)
            assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.state == stop)
        assert near.write(model.SWITCH_CMD, model.TX_CANCEL)
        assert near.tx_switch.state == IDLE and near.tx_switch.cr == 0
        assert near.write(model.TX_CAL[1] + 4 * 5, 0x100 | CALENDAR_B[5])
        system.run(MF_CYCLES_R1)

    # Cancel in the cycle of the boundary that would latch
    assert system.run(6 * MF_CYCLES_R1, until=lambda: not far.rx_switch.answered and far.rx_switch.ca == 0)
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.state == CA_SEEN)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: next_word_is_mfs(near))
    assert near.write(model.SWITCH_CMD, model.TX_CANCEL)
    system.run(1)
    assert near.tx_switch.state == IDLE and near.tx_switch.flips == 0

    # Once latched the cancel is refused and the flip follows
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.ca == 0)
    assert near.write(model.SWITCH_CMD, model.TX_REQUEST)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: far.rx_switch.cr_seen)
    assert far.write(model.SWITCH_CMD, model.RX_READY)
    assert system.run(6 * MF_CYCLES_R1, until=lambda: near.tx_switch.state == LATCHED)
    assert not near.write(model.SWITCH_CMD, model.TX_CANCEL)
    assert system.run(2 * MF_CYCLES_R1, until=lambda: near.tx_switch.flips == 1)


def test_vote():
    assert vote([1, 1, 1, 0], 0) == 1
    assert vote([0, 0, 1, 0], 1) == 0
    assert vote([1, 1, 0, 0], 0) == 0
    assert vote([1, 1, 0, 0], 1) == 1


def test_inserter_frame_fields():
    inserter = OverheadInserter(phy=3, group=0xABCDE)
    inserter.cal_a[2] = 0x85
    blocks = [inserter.fill(index == 0, 1, 1, 0) for index in range(8 * 3)]
    frame2 = blocks[16:24]
    expected = encode_frame(OverheadFields(c=1, omf=0, cr=1, ca=0, group=0xABCDE, phy=3, cal_a=0x85, cal_b=0))
    assert frame2 == expected


def test_receive_switch_counts_cr_only_on_calendar_in_use():
    switch = ReceiveSwitch(hold_answer=True)
    switch.active = 1

    # CR kept from frames sent on the old calendar
    switch.observe([True] * 4, [1] * 4, [0] * 4)
    assert not switch.cr_seen
    assert not switch.ready()
    switch.observe([True] * 4, [1] * 4, [1, 1, 0, 0])
    assert not switch.cr_seen

    # Three PHYs carry the request on the calendar in use
    switch.observe([True] * 4, [1] * 4, [1, 1, 1, 0])
    assert switch.cr_seen
    assert switch.ready()
    assert switch.ca == 1

    # CR low is judged on CR alone
    switch.observe([True] * 4, [0, 0, 1, 1], [0] * 4)
    assert switch.ca == 0
