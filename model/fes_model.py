#!/usr/bin/env python3
# ============================================================================
# fes_model.py : transaction-level reference model of the shim
# ============================================================================

import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fes_deskew import RUN, DeskewBuffer, DeskewController  # noqa: E402
from fes_mapper import Answer, Mapper, Select  # noqa: E402
from fes_overhead import (  # noqa: E402
    LockPipeline,
    OverheadExtractor,
    OverheadInserter,
    bits,
    calendar_byte,
    data_block,
)
from fes_sequencer import (  # noqa: E402
    NUM_PHYS,
    PACE_DEN_DEFAULT,
    PACE_NUM_DEFAULT,
    Pace,
    Sequencer,
    group_slot,
)
from fes_switch import ReceiveSwitch, TransmitSwitch  # noqa: E402

NUM_SLOTS = 80
ID_VALUE = 0x46455302
ROUNDS_DEFAULT = 1023

CONTROL = 0x004
ROUNDS = 0x008
PACE_NUM = 0x00C
PACE_DEN = 0x010
SWITCH_CMD = 0x020
SWITCH_STATUS = 0x024
ALARMS = 0x028
DESKEW_STATUS = 0x02C
TX_CAL = (0x400, 0x600)
RX_CAL = (0x800, 0xA00)

TX_REQUEST = 0x1
TX_CANCEL = 0x2
RX_READY = 0x4

PHY_BASE = 0x1000
MAP_BASE = 0x8000


# ----------------------------------------------------------------------------
# Client fabric
# ----------------------------------------------------------------------------
def client_payload(client, sequence):
    return (client << 40) | sequence


def payload_client(block):
    return bits(block, 42, 5)


def payload_sequence(block):
    return bits(block, 2, 40)


class ClientSource:
    """Answers every grant with the client's next numbered block."""

    def __init__(self, num_clients):
        self.sent = [0] * num_clients
        self.refuse = set()

    def answer(self, grant):
        if grant.client in self.refuse:
            return Answer(False, grant.client)
        sequence = self.sent[grant.client]
        self.sent[grant.client] += 1
        return Answer(True, grant.client, data_block(client_payload(grant.client, sequence)))


class ClientSink:
    def __init__(self, num_clients):
        self.received = [[] for _ in range(num_clients)]
        self.wrong_client = 0

    def take(self, lanes):
        for lane in lanes:
            if payload_client(lane.block) != lane.client:
                self.wrong_client += 1
            self.received[lane.client].append(payload_sequence(lane.block))


# ----------------------------------------------------------------------------
# Shim
# ----------------------------------------------------------------------------
class Shim:
    """One shim, stepped one core cycle at a time.

    Pipeline latencies are not modelled, apart from the two that place the
    sent RPF. A transmit word leaves on the PHY ports in the step that the
    sequencer issues it, and a read word reaches the clients in the step of
    its strobe. For the RPF, the receive words of a step are on the
    instances' phy_rx ports in that cycle and the transmit word of a step is
    on their bus_tx ports in that cycle, and each PHY's LockPipeline carries
    the lock from the one to the other.
    """

    def __init__(self, num_clients=16, group=0, hold_answer=False, arm_frames=(8, 23)):
        self.num_clients = num_clients
        self.group = group
        self.hold_answer = hold_answer
        self.arm_frames = arm_frames
        self.reset()

    # ------------------------------------------------------------------------
    # Reset of the core
    # ------------------------------------------------------------------------
    def reset(self):
        self.tx_enable = 0
        self.rx_enable = 0
        self.rounds = ROUNDS_DEFAULT
        self.pace_num = PACE_NUM_DEFAULT
        self.pace_den = PACE_DEN_DEFAULT
        self.tx_cal = [[(0, 0)] * NUM_SLOTS for _ in range(2)]
        self.rx_cal = [[(0, 0)] * NUM_SLOTS for _ in range(2)]
        self.alarms = 0
        self.tx_switch = TransmitSwitch()
        self.rx_switch = ReceiveSwitch(self.hold_answer)
        self.mapper = Mapper(self.num_clients)
        self.source = ClientSource(self.num_clients)
        self.sink = ClientSink(self.num_clients)
        self.inserters = [OverheadInserter(phy, self.group) for phy in range(NUM_PHYS)]
        self.pace = None
        self.sequencer = None
        self._restart_receive()
        self.cycle = 0
        self.tx_words = 0
        self.rx_words = 0
        self.rx_multiframes = 0
        self.tx_cbits = []
        self.trace = []

    def _restart_receive(self):
        self.extractors = [OverheadExtractor(self.rounds) for _ in range(NUM_PHYS)]
        self.locks = [LockPipeline() for _ in range(NUM_PHYS)]
        self.buffers = [DeskewBuffer() for _ in range(NUM_PHYS)]
        self.controller = DeskewController(self.rounds, self.arm_frames)

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------
    def write(self, address, value):
        """APB write; returns False where it completes with PSLVERR."""
        if PHY_BASE <= address < PHY_BASE + 4 * 0x1000:
            return self._phy_write((address - PHY_BASE) >> 12, (address & 0xFFF) >> 2, value)
        if MAP_BASE <= address < MAP_BASE + 0x1000:
            return self._map_write((address & 0xFFF) >> 2, value)
        if address >= 0x1000:
            return False
        address &= ~0x3
        for direction, bases in (("tx", TX_CAL), ("rx", RX_CAL)):
            for calendar, base in enumerate(bases):
                if base <= address < base + 4 * NUM_SLOTS:
                    return self._calendar_write(direction, calendar, (address - base) >> 2, value)
        if address == CONTROL:
            return self._control_write(value)
        if address == ROUNDS:
            if value & 0x3FF == 0 or self.tx_enable or self.rx_enable:
                return False
            self.rounds = value & 0x3FF
            self._restart_receive()
            return True
        if address in (PACE_NUM, PACE_DEN):
            value &= 0xFFFFF
            numerator = value if address == PACE_NUM else self.pace_num
            denominator = value if address == PACE_DEN else self.pace_den
            if self.tx_enable or denominator == 0 or numerator > denominator:
                return False
            self.pace_num, self.pace_den = numerator, denominator
            return True
        if address == SWITCH_CMD:
            return self._command(value)
        if address == ALARMS:
            self.alarms &= ~value
            self.controller.alarms &= ~value
            self.rx_switch.mismatch &= ~(value >> 4)
            return True
        return False

    def read(self, address):
        if address & ~0x3 == SWITCH_STATUS:
            switch = self.tx_switch
            value = switch.active | (switch.state << 1)
            value |= self.rx_switch.active << 4
            value |= int(self.rx_switch.cr_seen) << 5
            value |= self.rx_switch.ca << 6
            value |= int(self.rx_switch.answered) << 7
            return value
        if address & ~0x3 == ALARMS:
            return self.alarms | self.controller.alarms | (self.rx_switch.mismatch << 4)
        if address & ~0x3 == DESKEW_STATUS:
            statuses = [extractor.status for extractor in self.extractors]
            value = self.controller.state
            for phy in range(NUM_PHYS):
                value |= int(statuses[phy].frame_lock and statuses[phy].mf_lock) << (4 + phy)
                value |= int(self.buffers[phy].writing) << (8 + phy)
            return value | (self.controller.rearms << 16)
        if address & ~0x3 == CONTROL:
            return self.tx_enable | (self.rx_enable << 1)
        if address & ~0x3 == ROUNDS:
            return self.rounds
        if address & ~0x3 == PACE_NUM:
            return self.pace_num
        if address & ~0x3 == PACE_DEN:
            return self.pace_den
        if address & ~0x3 == 0:
            return ID_VALUE
        return 0

    def _control_write(self, value):
        tx_enable = value & 1
        rx_enable = (value >> 1) & 1
        if tx_enable and not self.tx_enable:
            self.pace = Pace(self.pace_num, self.pace_den)
            self.sequencer = Sequencer(self.rounds)
        if not tx_enable:
            self.tx_switch.disable()
            self.sequencer = None
        self.tx_enable = tx_enable
        self.rx_enable = rx_enable
        return True

    def _command(self, value):
        if value not in (TX_REQUEST, TX_CANCEL, RX_READY):
            return False
        if value == TX_REQUEST:
            return self.tx_switch.request(self.tx_enable)
        if value == TX_CANCEL:
            return self.tx_switch.cancel()
        return self.rx_switch.ready()

    def _calendar_write(self, direction, calendar, slot, value):
        client = value & 0x1F
        if value & ~0x11F or client >= self.num_clients:
            return False
        entry = ((value >> 8) & 1, client)
        if direction == "tx":
            if not self.tx_switch.calendar_writable(calendar, self.tx_enable):
                return False
            self.tx_cal[calendar][slot] = entry
            table = self.inserters[slot % 4].cal_b if calendar else self.inserters[slot % 4].cal_a
            table[slot // 4] = calendar_byte(*entry)
            return True
        if not self.rx_switch.calendar_writable(calendar, self.rx_enable):
            return False
        self.rx_cal[calendar][slot] = entry
        return True

    def _phy_write(self, phy, address, value):
        if address == 0x001:
            self.inserters[phy].phy = value & 0xFF
            return True
        if address == 0x002:
            self.inserters[phy].group = value & 0xFFFFF
            return True
        return False

    def _map_write(self, address, value):
        client, offset = divmod(address, 16)
        if client >= self.num_clients:
            return False
        if offset == 0:
            self.mapper.contexts[client].enable = bool(value & 1)
            return True
        if offset == 1:
            self.mapper.contexts[client].alarm &= ~value
            return True
        return False

    # ------------------------------------------------------------------------
    # Transmit
    # ------------------------------------------------------------------------
    def _transmit(self):
        idle_word = [(0, [])] * NUM_PHYS
        if not self.tx_enable or not self.pace.step():
            return idle_word
        word = self.sequencer.next_word()
        if word.mfs:
            assert word.hole == (1, 0), "multiframe start off half 0"
            self.tx_cbits.append(self.tx_switch.boundary())
        cbit = self.tx_switch.active
        calendar = self.tx_cal[cbit]
        selects = []
        for slot in self.sequencer.position_slots(word):
            if slot is None:
                selects.append(Select())
            else:
                selects.append(Select(*calendar[slot]))
        grants = self.mapper.request(True, word.hole, selects)
        answers = {grant.lane: self.source.answer(grant) for grant in grants}
        blocks = self.mapper.expand(grants, answers)
        self.tx_words += 1

        phy_words = []
        for phy in range(NUM_PHYS):
            rpf = self.locks[phy].rpf()
            line = []
            for half in range(2):
                if word.hole[half]:
                    inserter = self.inserters[phy]
                    line.append(inserter.fill(word.mfs, cbit, self.tx_switch.cr, self.rx_switch.ca, rpf))
                else:
                    line.append(blocks[4 * half + phy])
            phy_words.append((3, line))
        return phy_words

    # ------------------------------------------------------------------------
    # Receive
    # ------------------------------------------------------------------------
    def _receive(self, phy_blocks):
        for phy, blocks in enumerate(phy_blocks):
            for block in blocks:
                received = self.extractors[phy].push(block)
                if received is not None and self.rx_enable:
                    self.buffers[phy].write(received)
            status = self.extractors[phy].status
            self.locks[phy].step(status.frame_lock and status.mf_lock)

        statuses = [extractor.status for extractor in self.extractors]
        valid = [status.oh_valid for status in statuses]
        self.rx_switch.observe(valid, [status.fields.cr for status in statuses],
                               [status.fields.c for status in statuses])
        self.tx_switch.acknowledge(valid, [status.fields.ca for status in statuses])

        locked = [status.frame_lock and status.mf_lock for status in statuses]
        frames = [status.frame for status in statuses]
        state = self.controller.state
        pairs = self.controller.step(self.rx_enable, locked, frames, self.buffers)
        if state != RUN and self.controller.state == RUN:
            self.rx_switch.arm([buffer.cbit0 for buffer in self.buffers])
            self.trace.append(("arm", self.cycle, self.rx_switch.active))
        if pairs is None:
            return

        word = self.controller.last_word
        if word == 0:
            self.rx_multiframes += 1
            self.rx_switch.boundary([pair[0].cbit for pair in pairs])
        calendar = self.rx_cal[self.rx_switch.active]
        blocks = []
        selects = []
        for half in range(2):
            slot = (2 * word + half) % 20
            for phy in range(NUM_PHYS):
                blocks.append(pairs[phy][half].block)
                selects.append(Select(*calendar[group_slot(slot, phy)]))
        lanes = self.mapper.receive(blocks, [True] * 8, selects)
        self.sink.take(lanes)
        self.rx_words += 1

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------
    def step(self, phy_blocks):
        """phy_blocks[k] lists the valid blocks at PHY k this cycle."""
        self._receive(phy_blocks)
        words = self._transmit()
        self.cycle += 1
        return words


# ----------------------------------------------------------------------------
# Line between two shims
# ----------------------------------------------------------------------------
class Line:
    """Four PHY links with a skew in blocks and an optional block hook."""

    def __init__(self, skew=(0, 0, 0, 0), hook=None):
        self.skew = skew
        self.hook = hook
        self.queues = [deque() for _ in range(NUM_PHYS)]
        self.sent = [0] * NUM_PHYS
        self.time = 0

    def send(self, words):
        for phy, (valid, blocks) in enumerate(words):
            for half, block in enumerate(blocks):
                index = self.sent[phy]
                self.sent[phy] += 1
                if self.hook is not None:
                    block = self.hook(phy, index, block)
                    if block is None:
                        continue
                self.queues[phy].append((2 * self.time + half + self.skew[phy], block))
        self.time += 1

    def deliver(self):
        """Blocks that arrive at each PHY in the coming cycle."""
        limit = 2 * self.time
        result = []
        for queue in self.queues:
            arrived = []
            while queue and queue[0][0] < limit:
                arrived.append(queue.popleft()[1])
            result.append(arrived)
        return result


class System:
    """Two shims, near and far, joined by a line each way."""

    def __init__(self, near, far, near_to_far=None, far_to_near=None):
        self.near = near
        self.far = far
        self.near_to_far = near_to_far or Line()
        self.far_to_near = far_to_near or Line()

    def run(self, cycles, until=None):
        for _ in range(cycles):
            near_words = self.near.step(self.far_to_near.deliver())
            far_words = self.far.step(self.near_to_far.deliver())
            self.near_to_far.send(near_words)
            self.far_to_near.send(far_words)
            if until is not None and until():
                return True
        return False


# ----------------------------------------------------------------------------
# Configuration for tests and runs
# ----------------------------------------------------------------------------
def configure(shim, rounds, calendar_a, calendar_b=None, rx_a=None, rx_b=None, pace=None):
    """Program a shim before it is enabled, with calendars of 80 clients or None."""
    assert shim.write(ROUNDS, rounds)
    if pace is not None:
        if pace[1] < shim.pace_den:
            assert shim.write(PACE_NUM, pace[0]) and shim.write(PACE_DEN, pace[1])
        else:
            assert shim.write(PACE_DEN, pace[1]) and shim.write(PACE_NUM, pace[0])
    for phy in range(NUM_PHYS):
        assert shim.write(PHY_BASE + 0x1000 * phy + 4 * 0x001, phy)
    tables = ((TX_CAL[0], calendar_a), (TX_CAL[1], calendar_b), (RX_CAL[0], rx_a), (RX_CAL[1], rx_b))
    for base, table in tables:
        if table is None:
            continue
        for slot, client in enumerate(table):
            value = 0 if client is None else 0x100 | client
            assert shim.write(base + 4 * slot, value)
    for client in range(shim.num_clients):
        assert shim.write(MAP_BASE + 4 * 16 * client, 1)


def spread_calendar(clients, num_clients):
    """Calendar of 80 slots with the clients dealt out in turn."""
    return [clients[slot % len(clients)] % num_clients for slot in range(NUM_SLOTS)]


def main():
    near = Shim()
    far = Shim()
    calendar = spread_calendar(list(range(16)), 16)
    for shim in (near, far):
        configure(shim, 1, calendar, rx_a=calendar, pace=(1, 1))
        shim.write(CONTROL, 3)
    system = System(near, far)
    system.run(20000)
    for name, shim in (("near", near), ("far", far)):
        received = sum(len(stream) for stream in shim.sink.received)
        print("%-4s tx_words %6d  rx_words %6d  client blocks received %7d  alarms %#x"
              % (name, shim.tx_words, shim.rx_words, received, shim.read(ALARMS)))


if __name__ == "__main__":
    main()
