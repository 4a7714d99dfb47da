# ============================================================================
# fes_deskew.py : deskew buffers and their controller
# ============================================================================

from collections import deque

DSK_BLOCKS = 1024
DSK_MARGIN = 64
DSK_OVERFLOW = 1008
FILL_MAX = 2047
REARM_MAX = 0xFFFF

WAIT = 0
ARMED = 1
RUN = 2

ALARM_OVERFLOW = 0x1
ALARM_FLAGS_APART = 0x2
ALARM_LOCK_LOST = 0x4


# ----------------------------------------------------------------------------
# Instance buffer
# ----------------------------------------------------------------------------
class DeskewBuffer:
    """Write side and read side of one instance's buffer."""

    def __init__(self):
        self.armed = False
        self.writing = False
        self.overflow = False
        self.cbit0 = 0
        self.cbit = 0
        self.stored = deque()
        self.written = 0

    @property
    def fill(self):
        return min(len(self.stored), FILL_MAX)

    def arm(self):
        self.armed = True
        self.writing = False
        self.overflow = False
        self.stored.clear()
        self.written = 0

    def disarm(self):
        self.armed = False
        self.writing = False
        self.stored.clear()

    def write(self, received):
        if not self.armed:
            return
        if not self.writing:
            if not received.mfs:
                return
            self.writing = True
            self.cbit0 = received.cbit
        if received.mfs:
            self.cbit = received.cbit
        if len(self.stored) + 1 > DSK_OVERFLOW:
            self.overflow = True
        self.stored.append(received)
        self.written += 1

    def read_pair(self):
        return self.stored.popleft(), self.stored.popleft()


# ----------------------------------------------------------------------------
# Controller
# ----------------------------------------------------------------------------
class DeskewController:
    """Arm, start and common read strobe over the four instances."""

    def __init__(self, rounds, arm_frames=(8, 23)):
        self.words_per_mf = 2560 * rounds
        self.arm_frames = arm_frames
        self.state = WAIT
        self.word = 0
        self.last_word = 0
        self.alarms = 0
        self.rearms = 0
        self.arms = 0

    def _fail(self, alarm, buffers):
        self.alarms |= alarm
        self.state = WAIT
        for buffer in buffers:
            buffer.disarm()

    def step(self, rx_enable, locked, frames, buffers):
        """One decision, giving the four read pairs or None."""
        if not rx_enable:
            if self.state != WAIT:
                for buffer in buffers:
                    buffer.disarm()
            self.state = WAIT
            return None

        # Alarms of an armed group
        if self.state != WAIT:
            if not all(locked):
                self._fail(ALARM_LOCK_LOST, buffers)
                return None
            if any(buffer.overflow for buffer in buffers):
                self._fail(ALARM_OVERFLOW, buffers)
                return None

        # Arm window
        if self.state == WAIT:
            low, high = self.arm_frames
            if all(locked) and all(low <= frame <= high for frame in frames):
                for buffer in buffers:
                    buffer.arm()
                if self.arms:
                    self.rearms = min(self.rearms + 1, REARM_MAX)
                self.arms += 1
                self.state = ARMED
            return None

        ready = all(buffer.fill >= DSK_MARGIN for buffer in buffers)
        if self.state == ARMED:
            if ready and all(buffer.writing for buffer in buffers):
                self.state = RUN
                self.word = 0
            return None

        # Common strobe
        if not ready:
            return None
        pairs = [buffer.read_pair() for buffer in buffers]
        flags = [pair[0].mfs for pair in pairs]
        expected = 1 if self.word == 0 else 0
        if any(flag != expected for flag in flags):
            self._fail(ALARM_FLAGS_APART, buffers)
            return None
        self.last_word = self.word
        self.word = (self.word + 1) % self.words_per_mf
        return pairs
