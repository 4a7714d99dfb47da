# ============================================================================
# fes_switch.py : calendar switch, transmit and receive sides
# ============================================================================

IDLE = 0
WAIT_CA_LOW = 1
WAIT_CA = 2
CA_SEEN = 3
LATCHED = 4


def vote(bits, current):
    """Value carried by at least three of four, else the current one."""
    ones = sum(1 for bit in bits if bit)
    if ones >= 3:
        return 1
    if ones <= 1:
        return 0
    return current


# ----------------------------------------------------------------------------
# Transmit side
# ----------------------------------------------------------------------------
class TransmitSwitch:
    def __init__(self):
        self.state = IDLE
        self.active = 0
        self.cr = 0
        self.flips = 0

    @property
    def standby(self):
        return 1 - self.active

    def request(self, tx_enable):
        if self.state != IDLE or not tx_enable:
            return False
        self.state = WAIT_CA_LOW
        self.cr = 1
        return True

    def cancel(self):
        if self.state not in (WAIT_CA_LOW, WAIT_CA, CA_SEEN):
            return False
        self._release()
        return True

    def disable(self):
        if self.state != IDLE:
            self._release()

    def _release(self):
        self.state = IDLE
        self.cr = 0

    def calendar_writable(self, calendar, tx_enable):
        if calendar == self.standby:
            return self.state == IDLE
        return not tx_enable

    def acknowledge(self, valid, ca):
        """CA of the four PHYs from their last CRC-good frames."""
        if not all(valid):
            return
        if self.state == WAIT_CA_LOW and not any(ca):
            self.state = WAIT_CA
        elif self.state == WAIT_CA and all(ca):
            self.state = CA_SEEN

    def boundary(self):
        """Sequencer issues an mfs hole; returns the C of the new multiframe."""
        if self.state == LATCHED:
            self.active = self.standby
            self.flips += 1
            self._release()
        elif self.state == CA_SEEN:
            self.state = LATCHED
        return self.active


# ----------------------------------------------------------------------------
# Receive side
# ----------------------------------------------------------------------------
class ReceiveSwitch:
    """CR vote, RX_READY and CA, and the receive select.

    With hold_answer set, an answer that has not yet flipped the receive
    select is kept until the first receive multiframe boundary after the
    far-end CR falls, instead of clearing when it falls.

    An arm keeps the answer only while CA is sent or while the reset window
    is open. The window opens at construction, which stands for a core
    reset, and closes at the second receive boundary after an arm or at the
    first one after the far-end CR falls. The word 0 read first after an arm
    is not a receive boundary.
    """

    def __init__(self, hold_answer=False):
        self.active = 0
        self.ca = 0
        self.answered = False
        self.cr_seen = False
        self.cr_low_seen = False
        self.hold_answer = hold_answer
        self.release_pending = False
        self.flipped = False
        self.reset_window = True
        self.window_first_seen = False
        self.first_word = False
        self.mismatch = 0
        self.flips = 0

    @property
    def standby(self):
        return 1 - self.active

    def calendar_writable(self, calendar, rx_enable):
        if calendar == self.standby:
            return not self.answered
        return not rx_enable

    def observe(self, valid, cr, c=None):
        """CR and C of the four PHYs from their last CRC-good frames.

        The request counts as seen only from frames whose C is the receive
        calendar in use. CR low is judged on CR alone.
        """
        if c is None:
            c = [self.active] * 4
        high = sum(1 for index in range(4) if valid[index] and cr[index]) >= 3
        self.cr_seen = sum(1 for index in range(4)
                           if valid[index] and cr[index] and c[index] == self.active) >= 3
        if self.answered and not high:
            self.ca = 0
            self.cr_low_seen = True
            if self.hold_answer and not self.flipped:
                self.release_pending = True
            else:
                self.answered = False

    def ready(self):
        if not self.cr_seen or self.ca:
            return False
        self.ca = 1
        self.answered = True
        self.cr_low_seen = False
        self.release_pending = False
        self.flipped = False
        return True

    def arm(self, cbit0):
        self.active = vote(cbit0, self.active)

        # Answer across the arm
        self.answered = bool(self.ca) or self.reset_window
        self.cr_low_seen = False
        self.release_pending = False
        self.flipped = False
        self.window_first_seen = False
        self.first_word = True

    def boundary(self, cbits):
        """C of the four PHYs at word 0; returns the calendar for it."""
        ones = sum(cbits)
        carried_new = ones >= 3 if self.active == 0 else ones <= 1
        if self.answered and carried_new:
            self.active = self.standby
            self.flips += 1
            self.flipped = True

        # Release and reset window
        if self.first_word:
            self.first_word = False
        else:
            if self.release_pending:
                self.answered = False
                self.release_pending = False
            elif self.reset_window and self.window_first_seen and not self.ca:
                self.answered = False
            if self.reset_window:
                if self.window_first_seen or self.cr_low_seen:
                    self.reset_window = False
                self.window_first_seen = True

        for phy, cbit in enumerate(cbits):
            if cbit != self.active:
                self.mismatch |= 1 << phy
        return self.active
