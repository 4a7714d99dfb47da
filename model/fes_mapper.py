# ============================================================================
# fes_mapper.py : client mapper drop, pack, request and expand
# ============================================================================

from dataclasses import dataclass, field

from fes_overhead import IDLE_BLOCK, is_idle

NUM_LANES = 8
COUNTER_MASK = (1 << 40) - 1
ALARM_MISSING = 1
ALARM_WRONG_CLIENT = 2


@dataclass
class ClientContext:
    enable: bool = False
    alarm: int = 0
    tx_blocks: int = 0
    tx_idles: int = 0
    rx_blocks: int = 0
    rx_idles: int = 0


@dataclass
class Grant:
    lane: int
    position: int
    client: int


@dataclass
class Answer:
    valid: bool
    client: int
    block: int = IDLE_BLOCK


@dataclass
class Select:
    used: bool = False
    client: int = 0


@dataclass
class ReceiveLane:
    lane: int
    position: int
    client: int
    block: int


@dataclass
class Mapper:
    num_clients: int = 16
    contexts: list = field(default_factory=list)

    def __post_init__(self):
        if not self.contexts:
            self.contexts = [ClientContext() for _ in range(self.num_clients)]

    def _count(self, client, name):
        context = self.contexts[client]
        setattr(context, name, (getattr(context, name) + 1) & COUNTER_MASK)

    # ------------------------------------------------------------------------
    # Receive drop and pack
    # ------------------------------------------------------------------------
    def receive(self, blocks, valid, selects):
        """Blocks and selects by position q, giving the filled lanes."""
        lanes = []
        for position in range(NUM_LANES):
            select = selects[position]
            if not valid[position] or not select.used:
                continue
            if not self.contexts[select.client].enable:
                continue
            if is_idle(blocks[position]):
                self._count(select.client, "rx_idles")
                continue
            self._count(select.client, "rx_blocks")
            lanes.append(ReceiveLane(len(lanes), position, select.client, blocks[position]))
        return lanes

    # ------------------------------------------------------------------------
    # Transmit request pack
    # ------------------------------------------------------------------------
    def request(self, word_valid, hole, selects):
        grants = []
        if not word_valid:
            return grants
        for position in range(NUM_LANES):
            select = selects[position]
            if hole[position // 4] or not select.used:
                continue
            if not self.contexts[select.client].enable:
                continue
            grants.append(Grant(len(grants), position, select.client))
        return grants

    # ------------------------------------------------------------------------
    # Transmit expand
    # ------------------------------------------------------------------------
    def expand(self, grants, answers):
        """Blocks by position from the answer on each granted lane."""
        blocks = [IDLE_BLOCK] * NUM_LANES
        for grant in grants:
            answer = answers[grant.lane]
            if answer.valid and answer.client == grant.client:
                blocks[grant.position] = answer.block
                self._count(grant.client, "tx_blocks")
                continue
            self._count(grant.client, "tx_idles")
            context = self.contexts[grant.client]
            context.alarm |= ALARM_MISSING if not answer.valid else ALARM_WRONG_CLIENT
        return blocks
