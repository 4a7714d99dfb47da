# ============================================================================
# fes_sequencer.py : transmit pace, holes and slot numbering
# ============================================================================

from dataclasses import dataclass

from fes_overhead import FRAMES_PER_MF, OH_PER_FRAME, PHY_SLOTS, period_blocks

NUM_PHYS = 4
NUM_POSITIONS = 8
PACE_NUM_DEFAULT = 409575
PACE_DEN_DEFAULT = 557056
HOLES_PER_MF = OH_PER_FRAME * FRAMES_PER_MF


def group_slot(slot, phy):
    return 4 * slot + phy


# ----------------------------------------------------------------------------
# Pace accumulator
# ----------------------------------------------------------------------------
class Pace:
    """Decides the cycles that carry a transmit word."""

    def __init__(self, numerator=PACE_NUM_DEFAULT, denominator=PACE_DEN_DEFAULT):
        self.numerator = numerator
        self.denominator = denominator
        self.accumulator = 0

    def step(self):
        total = self.accumulator + self.numerator
        if total >= self.denominator:
            self.accumulator = total - self.denominator
            return True
        self.accumulator = total
        return False


# ----------------------------------------------------------------------------
# Word schedule
# ----------------------------------------------------------------------------
@dataclass
class TransmitWord:
    index: int
    hole: tuple
    mfs: int
    slots: tuple


class Sequencer:
    """Hole and slot schedule shared by the four PHYs.

    Word n carries PHY blocks 2n and 2n+1 of every PHY, counted from the
    multiframe start at tx_enable. slots[h] is the PHY slot of half h,
    or None for a hole.
    """

    def __init__(self, rounds):
        self.rounds = rounds
        self.period = period_blocks(rounds)
        self.words = 0

    def half(self, stream_index):
        phase = stream_index % self.period
        periods = stream_index // self.period
        if phase == 0:
            return None, periods % HOLES_PER_MF == 0
        data_count = periods * (self.period - 1) + phase - 1
        return data_count % PHY_SLOTS, False

    def next_word(self):
        index = self.words
        self.words += 1
        slots = []
        holes = []
        mfs = 0
        for half in range(2):
            slot, start = self.half(2 * index + half)
            slots.append(slot)
            holes.append(1 if slot is None else 0)
            if start:
                mfs = 1
        return TransmitWord(index, tuple(holes), mfs, tuple(slots))

    def position_slots(self, word):
        """Group slot of each position q = 4h + k, None for a hole."""
        result = []
        for half in range(2):
            for phy in range(NUM_PHYS):
                slot = word.slots[half]
                result.append(None if slot is None else group_slot(slot, phy))
        return result
