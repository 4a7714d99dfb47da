# ============================================================================
# fes_overhead.py : overhead blocks, CRC-16 and receive lock
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Block formats
# ----------------------------------------------------------------------------
SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
TYPE_IDLE = 0x1E
TYPE_ORDERED = 0x4B
OCODE_FRAME = 0x5
OCODE_OTHER = 0x6

IDLE_BLOCK = (TYPE_IDLE << 2) | SYNC_CONTROL

OH_PER_FRAME = 8
FRAMES_PER_MF = 32
PHY_SLOTS = 20
CAL_FRAMES = 20
CRC_POLY = 0x8005


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def data_block(payload):
    return ((payload & ((1 << 64) - 1)) << 2) | SYNC_DATA


def is_idle(block):
    return block == IDLE_BLOCK


def period_blocks(rounds):
    return PHY_SLOTS * rounds + 1


# ----------------------------------------------------------------------------
# CRC-16
# ----------------------------------------------------------------------------
def crc16(payload):
    """CRC of block 0, payload bit 0 (block bit 2) first."""
    crc = 0
    for index in range(64):
        feedback = ((crc >> 15) & 1) ^ ((payload >> index) & 1)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# ----------------------------------------------------------------------------
# Overhead fields
# ----------------------------------------------------------------------------
@dataclass
class OverheadFields:
    c: int = 0
    omf: int = 0
    rpf: int = 0
    cr: int = 0
    ca: int = 0
    group: int = 0
    phy: int = 0
    cal_a: int = 0
    cal_b: int = 0


def calendar_byte(used, client):
    return ((used & 1) << 7) | (client & 0x1F)


def frame_slot(frame, phy):
    """Group slot whose entries frame f of PHY k carries, or None."""
    if frame < CAL_FRAMES:
        return 4 * frame + phy
    return None


def omf_of(frame):
    return 1 if frame >= FRAMES_PER_MF // 2 else 0


def ordered_block(ocode):
    return (ocode << 36) | (TYPE_ORDERED << 2) | SYNC_CONTROL


def encode_block0(fields):
    block = ordered_block(OCODE_FRAME)
    block |= (fields.c & 1) << 10
    block |= (fields.omf & 1) << 11
    block |= (fields.rpf & 1) << 12
    block |= (fields.cr & 1) << 13
    block |= (fields.ca & 1) << 14
    block |= (fields.group & 0xFFFFF) << 16
    block |= (fields.phy & 0xFF) << 40
    block |= (fields.cal_a & 0xFF) << 48
    block |= (fields.cal_b & 0xFF) << 56
    return block


def encode_block1(block0):
    return ordered_block(OCODE_OTHER) | (crc16(block0 >> 2) << 10)


def encode_frame(fields):
    """The eight overhead blocks of one frame."""
    block0 = encode_block0(fields)
    frame = [block0, encode_block1(block0)]
    frame += [ordered_block(OCODE_OTHER)] * (OH_PER_FRAME - 2)
    return frame


def decode_block0(block):
    return OverheadFields(
        c=bits(block, 10, 1),
        omf=bits(block, 11, 1),
        rpf=bits(block, 12, 1),
        cr=bits(block, 13, 1),
        ca=bits(block, 14, 1),
        group=bits(block, 16, 20),
        phy=bits(block, 40, 8),
        cal_a=bits(block, 48, 8),
        cal_b=bits(block, 56, 8),
    )


def crc_passes(block0, block1):
    return bits(block1, 10, 16) == crc16(block0 >> 2)


def overhead_ocode(block):
    """O-code of an ordered set block, or None for any other block."""
    if bits(block, 0, 2) != SYNC_CONTROL or bits(block, 2, 8) != TYPE_ORDERED:
        return None
    return bits(block, 36, 4)


# ----------------------------------------------------------------------------
# Transmit overhead insert
# ----------------------------------------------------------------------------
class OverheadInserter:
    """Overhead of one PHY, filling the holes of the transmit stream."""

    def __init__(self, phy=0, group=0):
        self.phy = phy
        self.group = group
        self.cal_a = [0] * CAL_FRAMES
        self.cal_b = [0] * CAL_FRAMES
        self.index = 0
        self.frame = 0
        self.c = 0
        self.cr = 0
        self.ca = 0
        self.rpf = 0
        self.pending = []

    def fill(self, mfs, cbit, cr, ca, rpf=0):
        """Overhead block for the next hole.

        rpf is the remote PHY fault that LockPipeline.rpf() gives for the
        hole word. It is taken with CR and CA as block 0 is formed, and the
        CRC that block 1 carries covers it.
        """
        if mfs:
            self.index = 0
            self.frame = 0
            self.c = cbit
        if self.index == 0:
            self.cr = cr
            self.ca = ca
            self.rpf = rpf
            slot = frame_slot(self.frame, 0)
            fields = OverheadFields(
                c=self.c,
                omf=omf_of(self.frame),
                rpf=self.rpf,
                cr=self.cr,
                ca=self.ca,
                group=self.group,
                phy=self.phy,
                cal_a=self.cal_a[self.frame] if slot is not None else 0,
                cal_b=self.cal_b[self.frame] if slot is not None else 0,
            )
            self.pending = encode_frame(fields)
        block = self.pending[self.index]
        self.index += 1
        if self.index == OH_PER_FRAME:
            self.index = 0
            self.frame = (self.frame + 1) % FRAMES_PER_MF
        return block


# ----------------------------------------------------------------------------
# Receive frame and multiframe lock
# ----------------------------------------------------------------------------
HUNT = "hunt"
CANDIDATE = "candidate"
LOCKED = "locked"


@dataclass
class ReceivedBlock:
    block: int
    mfs: int
    cbit: int


@dataclass
class ExtractorStatus:
    frame_lock: bool = False
    mf_lock: bool = False
    frame: int = 0
    oh_valid: bool = False
    fields: OverheadFields = field(default_factory=OverheadFields)
    crc_errors: int = 0
    lock_losses: int = 0
    cal_a: list = field(default_factory=lambda: [0] * CAL_FRAMES)
    cal_b: list = field(default_factory=lambda: [0] * CAL_FRAMES)


class OverheadExtractor:
    """Frame lock, multiframe lock and overhead removal of one PHY.

    push() takes one valid block in stream order and returns the data
    block that is passed on, or None. A block is passed on only while
    frame locked.
    """

    def __init__(self, rounds):
        self.period = period_blocks(rounds)
        self.state = HUNT
        self.distance = 0
        self.index = 0
        self.good_run = 0
        self.bad_run = 0
        self.block0_bad = False
        self.omf_last = None
        self.omf_misses = [False] * 16
        self.candidate = None
        self.block0 = None
        self.mfs_next = False
        self.mfs_cbit = 0
        self.status = ExtractorStatus()

    # Lock loss
    def _lose_frame_lock(self):
        if self.state == LOCKED:
            self.status.lock_losses += 1
        self.state = HUNT
        self.status.frame_lock = False
        self.status.mf_lock = False
        self.status.frame = 0
        self.status.oh_valid = False
        self.omf_last = None
        self.omf_misses = [False] * 16
        self.candidate = None
        self.mfs_next = False

    def _good(self, block, index):
        expected = OCODE_FRAME if index == 0 else OCODE_OTHER
        return overhead_ocode(block) == expected

    # Block 0 in lock
    def _read_omf(self, omf):
        """Multiframe lock from the OMF of one block 0.

        An OMF change against the previous block 0 starts a candidate with
        frame 0 (change to 0) or 16 (change to 1). The candidate gives
        multiframe lock at the block 0 that completes 16 frames of the
        expected OMF, the next change. Another OMF ends it, and starts a new
        candidate if it is itself a change.

        In lock, omf_misses holds the mismatches of the last 16 block 0s,
        the most recent first. A mismatch loses the lock when the frame
        before it or the frame 16 before it had one. The list starts all
        true at lock, so one mismatch in the 16 frames after lock loses it.
        After a loss, the next block 0 gives the reference.
        """
        status = self.status
        if status.mf_lock:
            miss = omf != omf_of(status.frame)
            if miss and (self.omf_misses[0] or self.omf_misses[15]):
                status.mf_lock = False
                status.frame = 0
                self.omf_misses = [False] * 16
                self.omf_last = None
                return
            self.omf_misses = [miss] + self.omf_misses[:15]
        elif self.candidate is not None and omf == omf_of((self.candidate + 1) % FRAMES_PER_MF):
            self.candidate = (self.candidate + 1) % FRAMES_PER_MF
            if self.candidate % (FRAMES_PER_MF // 2) == 0:
                status.mf_lock = True
                status.frame = self.candidate
                self.omf_misses = [True] * 16
                self.candidate = None
        elif self.omf_last is not None and omf != self.omf_last:
            self.candidate = 0 if omf == 0 else FRAMES_PER_MF // 2
        else:
            self.candidate = None
        self.omf_last = omf

    def _frame_start(self, block):
        status = self.status
        if status.mf_lock:
            status.frame = (status.frame + 1) % FRAMES_PER_MF
        self._read_omf(bits(block, 11, 1))
        if status.mf_lock and status.frame == 0:
            self.mfs_next = True
            self.mfs_cbit = bits(block, 10, 1)

    # CRC and field capture at block 1
    def _frame_check(self, block):
        status = self.status
        if self.block0 is None:
            return
        if not crc_passes(self.block0, block):
            status.crc_errors += 1
            return
        fields = decode_block0(self.block0)
        status.fields = fields
        status.oh_valid = True
        if status.mf_lock and status.frame < CAL_FRAMES:
            status.cal_a[status.frame] = fields.cal_a
            status.cal_b[status.frame] = fields.cal_b

    def push(self, block):
        status = self.status

        # Hunt for a block 0
        if self.state == HUNT:
            if overhead_ocode(block) == OCODE_FRAME:
                self.state = CANDIDATE
                self.distance = 0
                self.index = 0
                self.good_run = 1
            return None

        self.distance += 1
        at_overhead = self.distance == self.period
        if at_overhead:
            self.distance = 0
            self.index = (self.index + 1) % OH_PER_FRAME

        # Candidate frame
        if self.state == CANDIDATE:
            if at_overhead:
                if not self._good(block, self.index):
                    self.state = HUNT
                    return None
                self.good_run += 1
                if self.good_run == 4:
                    self.state = LOCKED
                    self.bad_run = 0
                    self.block0_bad = False
                    status.frame_lock = True
                    self.block0 = None
            return None

        # Frame lock: four bad overhead blocks in a row, or a bad block 0 in
        # two frames in a row, lose it
        if at_overhead:
            good = self._good(block, self.index)
            lose = False
            if good:
                self.bad_run = 0
            else:
                self.bad_run += 1
                lose = self.bad_run == 4 or (self.index == 0 and self.block0_bad)
            if self.index == 0:
                self.block0_bad = not good
            if lose:
                self._lose_frame_lock()
                return None
            # Lock is kept by position, so a block 0 with the wrong O-code
            # gives its OMF and is kept for the CRC of block 1 like any other.
            if self.index == 0:
                self.block0 = block
                self._frame_start(block)
            elif self.index == 1:
                self._frame_check(block)
                self.block0 = None
            return None

        mfs = 1 if self.mfs_next else 0
        self.mfs_next = False
        return ReceivedBlock(block, mfs, self.mfs_cbit if mfs else 0)


# ----------------------------------------------------------------------------
# Lock state at the ports
# ----------------------------------------------------------------------------
LOCK_LATENCY = 3
RPF_SAMPLE_DELAY = 1


class LockPipeline:
    """Multiframe lock of one PHY as dsk_locked shows it, cycle by cycle.

    step() takes the lock that the extractor holds once the receive word of
    the cycle has been pushed, and is called once every cycle. That word
    shows in dsk_locked LOCK_LATENCY cycles later. A block 0 whose hole word
    is on bus_tx in the cycle takes the inverse of dsk_locked
    RPF_SAMPLE_DELAY cycles later as its RPF, so a change of lock shows first
    in a block 0 whose hole word comes 2 cycles or more after the deciding
    receive word.
    """

    def __init__(self):
        self.decided = deque([False] * (LOCK_LATENCY + 1), maxlen=LOCK_LATENCY + 1)

    def step(self, locked):
        self.decided.append(bool(locked))

    def shown(self, ahead=0):
        """dsk_locked in this cycle, or in a later one up to LOCK_LATENCY ahead."""
        assert 0 <= ahead <= LOCK_LATENCY
        return self.decided[ahead - LOCK_LATENCY - 1]

    def rpf(self):
        """RPF of a block 0 whose hole word is on bus_tx in this cycle."""
        return int(not self.shown(RPF_SAMPLE_DELAY))
