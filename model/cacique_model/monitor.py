# ============================================================================
# monitor.py : monitor state, condition compare and fire rule
# ============================================================================

EQUAL = 0
NOT_EQUAL = 1
AT_LEAST = 2
BELOW = 3

OWED_LIMIT = 15


class Monitor:

    def __init__(self):
        self.clear()

    def clear(self):
        self.group = 0
        self.mask = 0
        self.condition = EQUAL
        self.target = 0
        self.emitter = 0
        self.list_base = 0
        self.list_length = 1
        self.stride = 0
        self.armed = False
        self.rearm = False
        self.passes = 0
        self.known = 0xFF
        self.owed = 0
        self.overrun = False

    # ------------------------------------------------------------------------
    # Compare
    # ------------------------------------------------------------------------

    def rearm_on(self, final):
        """Re-arm takes effect only where a repeated barrier can progress."""
        if not (final and self.rearm):
            return False
        if self.condition == EQUAL:
            return self.stride != 0
        if self.condition == AT_LEAST:
            return 0x0001 <= self.stride <= 0x7FFF
        if self.condition == BELOW:
            return self.stride >= 0x8001
        return False

    def meets(self, value, final):
        if self.condition == EQUAL:
            return value == self.target
        if self.condition == NOT_EQUAL:
            return value != self.target

        # A re-arming monitor's target wraps, so it compares by the sign of
        # the 16-bit difference instead of by magnitude.
        if self.rearm_on(final):
            negative = bool((value - self.target) & 0x8000)
            return not negative if self.condition == AT_LEAST else negative
        if self.condition == AT_LEAST:
            return value >= self.target
        return value < self.target

    # ------------------------------------------------------------------------
    # One clk_core edge
    # ------------------------------------------------------------------------

    def next_passes(self, updates, final, own=()):
        passes = self.passes
        known = self.known
        for index, value in list(updates) + list(own):
            if index >> 3 != self.group:
                continue
            bit = 1 << (index & 7)
            known |= bit
            if self.meets(value, final):
                passes |= bit
            else:
                passes &= ~bit
        return passes, known

    def edge(self, updates, taken, final, own=()):
        """Match the lanes of one edge and apply the fire rule.

        `own` holds the re-read values of this monitor's run applied at this
        edge. `taken` is 1 when the emitter takes one of this monitor's owed
        fires at the same edge. Returns True when the monitor fires.
        """
        passes, known = self.next_passes(updates, final, own)
        fire = self.armed and self.mask != 0 and passes & self.mask == self.mask
        owed = self.owed - taken
        self.passes = passes
        self.known = known
        if fire:
            if owed == OWED_LIMIT:
                self.overrun = True
            else:
                owed += 1
            if self.rearm_on(final):
                self.target = (self.target + self.stride) & 0xFFFF
                self.passes = 0
                self.known = 0xFF
            else:
                self.armed = False
        self.owed = owed
        return fire

    def arm(self, armed, rearm, clear_overrun, final):
        self.armed = armed
        if armed:
            self.passes = 0
            self.known = 0xFF
        self.rearm = final and rearm
        if clear_overrun:
            self.overrun = False
