# ============================================================================
# emitter.py : payload list emission with a three-entry buffer
# ============================================================================

from collections import deque

ENTRIES = 256
SLOTS = 3


class Entry:

    def __init__(self, monitor, number, value, last):
        self.monitor = monitor
        self.number = number
        self.value = value
        self.last = last


class Emitter:

    def __init__(self, number, monitor_count):
        self.number = number
        self.monitor_count = monitor_count
        self.sram = [None] * ENTRIES
        self.reset()

    def reset(self):
        self.buffer = deque()
        self.in_flight = None
        self.monitor = None
        self.offset = 0
        self.length = 0
        self.base = 0
        self.last = self.monitor_count - 1
        self.alternates = {}

    def reading(self, monitor):
        return self.monitor == monitor

    def idle(self, monitors):
        if self.monitor is not None or self.in_flight is not None or self.buffer:
            return False
        return not any(m.owed and m.emitter == self.number for m in monitors)

    # ------------------------------------------------------------------------
    # One clk_core edge
    # ------------------------------------------------------------------------

    def take(self, monitors, occupancy):
        """Pick the next owed fire in round-robin order; returns the monitor.

        The take comes with the list's first read, so it waits for a slot.
        """
        if self.monitor is not None or occupancy >= SLOTS:
            return None
        for step in range(1, self.monitor_count + 1):
            number = (self.last + step) % self.monitor_count
            monitor = monitors[number]
            if monitor.emitter == self.number and monitor.owed > 0:
                self.last = number
                self.monitor = number
                self.offset = 0
                self.length = monitor.list_length
                self.base = monitor.list_base
                return number
        return None

    def read(self, occupancy):
        """Issue one list read if a slot is free; the entry lands next edge."""
        arriving = self.in_flight
        self.in_flight = None
        if self.monitor is not None and occupancy < SLOTS:
            number = (self.base + self.offset) % ENTRIES
            self.offset += 1
            last = self.offset == self.length
            self.in_flight = Entry(self.monitor, number, self.sram[number], last)
            if last:
                self.monitor = None
        if arriving is not None:
            self.buffer.append(arriving)

    def occupancy(self):
        return len(self.buffer) + (self.in_flight is not None)

    def pop(self):
        return self.buffer.popleft() if self.buffer else None

    # ------------------------------------------------------------------------
    # Ring access
    # ------------------------------------------------------------------------

    def write_entry(self, number, value, busy):
        # The ring write's edge is not in the trace, so an entry written while
        # the emitter is working may leave with its old or its new value.
        if busy:
            self.alternates.setdefault(number, set()).add(self.sram[number])
        self.sram[number] = value

    def accepts(self, entry, value):
        if value == entry.value or value == self.sram[entry.number]:
            return True
        return value in self.alternates.get(entry.number, ())
