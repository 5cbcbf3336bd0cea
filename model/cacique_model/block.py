# ============================================================================
# block.py : Cacique-SYNC reference model stepped by clk_core edge
# ============================================================================

import copy
from collections import deque

from . import operations
from . import registers
from .emitter import Emitter
from .monitor import Monitor

PORTS = 8
BANKS = 16
OBJECTS = 4096
INPUT_DEPTH = 2
CREDITS = 8

# Edges from the bank grant (edge 1) to the earliest response handshake
# (edge 5) and to the edge where the monitors match the update (edge 5). A
# re-read value reaches its monitor's pass bit after the same delay, and the
# re-read unit is free again at that edge.
RESPONSE_DELAY = 4
LANE_DELAY = 4
REREAD_DELAY = 4


class Request:

    def __init__(self, port, index, op, operand, tag, cycle):
        self.port = port
        self.index = index
        self.op = op
        self.operand = operand
        self.tag = tag
        self.cycle = cycle


class Run:
    """The re-read of one monitor's masked objects, one object at a time."""

    def __init__(self, monitor, group, mask, cycle):
        self.monitor = monitor
        self.group = group
        self.left = mask
        self.presented = cycle
        self.index = group * 8 + first_object(mask)
        self.taken = cycle
        self.free_at = cycle + 1


def first_object(mask):
    return (mask & -mask).bit_length() - 1


class Answer:

    def __init__(self, request, prior, value, granted):
        self.request = request
        self.prior = prior
        self.value = value
        self.granted = granted


class Block:

    def __init__(self, revision="base", monitor_count=32):
        if revision not in ("base", "final"):
            raise ValueError(f"unknown revision {revision}")
        self.final = revision == "final"
        self.requesters = PORTS + 1 if self.final else PORTS
        self.loose = False
        self.monitor_count = monitor_count
        self.emitters = [Emitter(number, monitor_count) for number in range(2)]
        self.cycle = 0
        self.core_resets = 0
        self.reset_core()

    # ------------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------------

    def reset_core(self):
        """Clear everything but the payload SRAMs (interface section 9.1)."""
        self.objects = [0] * OBJECTS
        self.inputs = [deque() for _ in range(PORTS)]
        self.answers = [deque() for _ in range(PORTS)]
        self.last_grant = [self.requesters - 1] * BANKS
        self.lanes = deque()
        self.rereads = deque()
        self.pending = [False] * self.monitor_count
        self.run = None
        self.free_at = 0
        self.last_served = self.monitor_count - 1
        self.monitors = [Monitor() for _ in range(self.monitor_count)]
        for emitter in self.emitters:
            emitter.reset()
        self.uncertain = {}
        self.applied = (None, None, 0)
        self.fires = []
        self.executed = []
        self.window = {}
        self.writable = {}

    # ------------------------------------------------------------------------
    # Transaction level
    # ------------------------------------------------------------------------

    def execute(self, index, op, operand):
        """Execute one operation in bank order; returns (prior, new value)."""
        prior = self.objects[index]
        value = operations.apply(op, prior, operand)
        self.objects[index] = value
        return prior, value

    def busy(self, number):
        monitor = self.monitors[number]
        return monitor.owed > 0 or self.emitters[monitor.emitter].reading(number)

    def idle(self):
        if any(self.inputs) or self.lanes or self.rereads or self.run is not None or any(self.pending):
            return False
        return all(emitter.idle(self.monitors) for emitter in self.emitters)

    # ------------------------------------------------------------------------
    # Cycle level
    # ------------------------------------------------------------------------

    def advance_to(self, cycle):
        """Run the edges before `cycle` that carry no observed transfer."""
        while self.cycle < cycle - 1:
            if self.idle():
                self.cycle = cycle - 1
                break
            self.edge(self.cycle + 1)

    def edge(self, cycle, responses=(), payloads=(), requests=()):
        """Run one clk_core edge with the transfers observed at it.

        responses: (port, tag, prior); payloads: (emitter, address, data);
        requests: (port, index, op, operand, tag). Returns a list of
        (passed, message) results, one for each transfer.
        """
        if cycle <= self.cycle:
            raise ValueError(f"edge {cycle} is not after edge {self.cycle}")
        self.cycle = cycle
        results = []

        # responses
        for port, tag, prior in responses:
            results.append(self._response(cycle, port, tag, prior))

        # payload writes leave from the buffer as it stood before the edge
        occupancy = [emitter.occupancy() for emitter in self.emitters]
        for number, address, data in payloads:
            results.append(self._payload(number, address, data))

        self._arbitrate(cycle)

        # requests
        for port, index, op, operand, tag in requests:
            results.append(self._accept(Request(port, index, op, operand, tag, cycle)))

        # monitors and emitters
        updates = []
        while self.lanes and self.lanes[0][0] <= cycle:
            updates.append(self.lanes.popleft()[1:])
        own = [[] for _ in range(self.monitor_count)]
        while self.rereads and self.rereads[0][0] <= cycle:
            _, number, index, value = self.rereads.popleft()
            own[number].append((index, value))
            self.applied = (cycle, number, 1 << (index & 7))
        groups = {index >> 3 for index, _ in updates}
        moving = {number for number, monitor in enumerate(self.monitors)
                  if monitor.group in groups or monitor.owed}
        moving |= {emitter.monitor for emitter in self.emitters if emitter.monitor is not None}
        moving |= self._rereading()
        self._remember(moving)
        taken = [0] * self.monitor_count
        for emitter, slots in zip(self.emitters, occupancy):
            number = emitter.take(self.monitors, slots)
            if number is not None:
                taken[number] = 1
            emitter.read(slots)
        if self.final:
            self._take_reread(cycle)
        for number, monitor in enumerate(self.monitors):
            rearming = monitor.rearm_on(self.final)
            if monitor.edge(updates, taken[number], self.final, own[number]):
                self.fires.append((cycle, number))
                if rearming:
                    self.pending[number] = True
                    self._drop(cycle, number)
        for emitter in self.emitters:
            if emitter.alternates and emitter.idle(self.monitors):
                emitter.alternates.clear()
        moving |= self._rereading()
        self._remember(moving)
        return results

    def _rereading(self):
        numbers = {number for number, pending in enumerate(self.pending) if pending}
        if self.run is not None:
            numbers.add(self.run.monitor)
        return numbers

    def _reread_bit(self, number):
        run = self.run
        return self.pending[number] or (run is not None and run.monitor == number and run.left != 0)

    def _remember(self, numbers):
        """Keep every value a monitor register held since the last ring frame.

        The trace does not give the clk_core edge of a ring access, only that
        it lies between the previous frame's return and its own, so a read or
        a refusal is accepted if it fits any edge of that window.
        """
        for number in numbers:
            for offset in range(3):
                address = registers.MONITOR_BASE + 4 * number + offset
                _, value, _ = self.register_read(address)
                self.window.setdefault(address, set()).add(value)
            monitor = self.monitors[number]
            self.writable.setdefault(number, set()).add(not (monitor.armed or self.busy(number)))

    # ------------------------------------------------------------------------
    # Ports and banks
    # ------------------------------------------------------------------------

    def _accept(self, request):
        port = request.port
        outstanding = len(self.inputs[port]) + len(self.answers[port])
        self.inputs[port].append(request)
        if outstanding >= CREDITS:
            return False, f"port {port} accepted a request with all {CREDITS} credits taken"
        if len(self.inputs[port]) > INPUT_DEPTH and not self.loose:
            return False, f"port {port} accepted a request with its input buffer full"
        return True, None

    def _arbitrate(self, cycle):
        heads = [queue[0] if queue else None for queue in self.inputs]
        for bank in range(BANKS):
            winner = None
            for step in range(1, self.requesters + 1):
                slot = (self.last_grant[bank] + step) % self.requesters
                if slot == PORTS:
                    run = self.run
                    if run is not None and run.left and run.index % BANKS == bank and run.presented < cycle:
                        winner = slot
                        break
                    continue
                head = heads[slot]
                if head is not None and head.index % BANKS == bank:
                    winner = slot
                    break
            if winner == PORTS:
                self._grant_reread(cycle, bank)
            elif winner is not None:
                request = self.inputs[winner].popleft()
                prior, value = self.execute(request.index, request.op, request.operand)
                self.answers[winner].append(Answer(request, prior, value, cycle))
                self.lanes.append((cycle + LANE_DELAY, request.index, value))
                self.last_grant[bank] = winner
                self.executed.append((cycle, winner, request.index, request.op, prior, value))

    # ------------------------------------------------------------------------
    # Re-reads after a re-arm (final revision)
    # ------------------------------------------------------------------------

    def _take_reread(self, cycle):
        """Take the next pending monitor in round-robin order from the last served.

        A run holds the unit until its last value has been applied, so the
        take comes at the earliest four edges after the last grant. The first
        object is presented at the take edge and competes at the next one, so
        its value is applied six edges after the fire.
        """
        if self.run is not None:
            if self.run.left or cycle < self.run.free_at:
                return
            self.run = None
        if cycle < self.free_at:
            return
        for step in range(1, self.monitor_count + 1):
            number = (self.last_served + step) % self.monitor_count
            if not self.pending[number]:
                continue
            self.pending[number] = False
            self.last_served = number
            monitor = self.monitors[number]
            if monitor.mask == 0:
                self.free_at = cycle + 1
            else:
                self.run = Run(number, monitor.group, monitor.mask, cycle)
            return

    def _grant_reread(self, cycle, bank):
        run = self.run
        prior, value = self.execute(run.index, operations.READ, 0)
        self.rereads.append((cycle + REREAD_DELAY, run.monitor, run.index, value))
        self.executed.append((cycle, None, run.index, operations.READ, prior, value))
        self.last_grant[bank] = PORTS
        run.free_at = cycle + REREAD_DELAY

        # the next object is presented at the grant edge
        run.left &= ~(1 << (run.index & 7))
        if run.left:
            run.index = run.group * 8 + first_object(run.left)
            run.presented = cycle

    def _drop(self, cycle, number):
        """End the run of `number` after a re-arming fire or a MON_CTRL write.

        Values not yet applied were judged for the old target or condition.
        A grant at the drop edge still belongs to the run, so the unit is
        free four edges after it at the latest. A run taken at this edge
        reads with the new fields and goes on.
        """
        run = self.run
        if run is None or run.monitor != number or run.taken == cycle:
            return
        run.left = 0
        run.free_at = max(run.free_at, cycle + 1)
        self.rereads = deque(entry for entry in self.rereads if entry[0] <= cycle)

    def _response(self, cycle, port, tag, prior):
        if not self.answers[port]:
            return False, f"port {port} response with no request outstanding"
        answer = self.answers[port].popleft()
        request = answer.request
        if cycle < answer.granted + RESPONSE_DELAY and not self.loose:
            return False, (f"port {port} response at edge {cycle}, before edge "
                           f"{answer.granted + RESPONSE_DELAY} that its grant allows")
        if tag != request.tag or prior != answer.prior:
            return False, (f"port {port} response tag {tag} prior {prior}, expected tag "
                           f"{request.tag} prior {answer.prior} (object {request.index})")
        return True, None

    # ------------------------------------------------------------------------
    # Monitors and emitters
    # ------------------------------------------------------------------------

    def _payload(self, number, address, data):
        emitter = self.emitters[number]
        entry = emitter.pop()
        if entry is None:
            return False, f"emitter {number} payload write with none buffered"
        value = address << 32 | data
        if emitter.sram[entry.number] is None and entry.value is None:
            return False, (f"emitter {number} sent entry {entry.number} of monitor "
                           f"{entry.monitor}, which was never written")
        if not emitter.accepts(entry, value):
            expected = entry.value if entry.value is not None else emitter.sram[entry.number]
            return False, (f"emitter {number} payload {value:016x}, expected {expected:016x} "
                           f"(monitor {entry.monitor}, entry {entry.number})")
        return True, None

    # ------------------------------------------------------------------------
    # Ring registers
    # ------------------------------------------------------------------------

    def register_read(self, address):
        """Return (status, value, checked bits) for a ring read now."""
        kind, number = registers.decode(address, self.monitor_count)
        everything = (1 << 64) - 1
        if kind is None:
            return registers.NO_REGISTER, 0, everything
        if kind == registers.IDENTITY:
            value = registers.MAGIC << 32 | int(self.final) << 8 | self.monitor_count
            return registers.OK, value, everything
        if kind == registers.PAYLOAD:
            emitter, entry = number
            value = self.emitters[emitter].sram[entry]
            if value is None:
                return registers.OK, 0, 0
            return registers.OK, value, everything
        monitor = self.monitors[number]
        if kind == registers.CONFIG:
            return registers.OK, registers.pack_config(monitor, self.final), everything
        if kind == registers.CONTROL:
            value = int(monitor.armed) << registers.ARMED_BIT
            value |= int(self.final and monitor.rearm) << registers.REARM_BIT
            return registers.OK, value, everything
        value = monitor.passes
        value |= monitor.owed << 8
        value |= int(monitor.overrun) << 12
        value |= int(self.busy(number)) << 13
        value |= int(monitor.armed) << 14
        if self.final:
            value |= int(self._reread_bit(number)) << 15

        # pass bits after a configuration write are unspecified until updated
        return registers.OK, value, everything & ~0xFF | monitor.known

    def register_write(self, address, data):
        """Perform a ring write now; returns its status."""
        kind, number = registers.decode(address, self.monitor_count)
        if kind is None:
            return registers.NO_REGISTER
        if kind in (registers.IDENTITY, registers.STATUS):
            return registers.REFUSED
        if kind == registers.PAYLOAD:
            emitter, entry = number
            target = self.emitters[emitter]
            target.write_entry(entry, data, not target.idle(self.monitors))
            return registers.OK
        monitor = self.monitors[number]
        if kind == registers.CONFIG:
            if monitor.armed or self.busy(number):
                return registers.REFUSED
            registers.unpack_config(monitor, data, self.final)
            monitor.known = 0
            return registers.OK
        monitor.arm(bool(data >> registers.ARMED_BIT & 1), bool(data >> registers.REARM_BIT & 1),
                    bool(data >> registers.CLEAR_OVERRUN_BIT & 1), self.final)
        if not monitor.armed:
            self.pending[number] = False

        # A re-read value applied at the write's edge may or may not be kept,
        # so its pass bit is unknown until the next update.
        self._drop(self.cycle, number)
        cycle, applied, bits = self.applied
        if cycle == self.cycle and applied == number:
            monitor.known &= ~bits
        return registers.OK

    def ring(self, write, address, data, status, applied=None):
        """Check one ring frame that came back; returns a list of problems.

        `applied` is the status of a write already performed in its window.
        """
        try:
            return self._ring(write, address, data, status, applied)
        finally:
            self.window = {}
            self.writable = {}

    def _ring(self, write, address, data, status, applied=None):
        problems = []
        kind, number = registers.decode(address, self.monitor_count)
        if write and applied is not None:
            if status != applied:
                problems.append(f"ring write {address:#06x} status {registers.STATUS_NAMES.get(status, status)}, "
                                f"expected {registers.STATUS_NAMES[applied]}")
            return problems

        # A frame that did not come back, or a payload write answered
        # CORE_RESET, may or may not have taken effect. The write is held as
        # uncertain until the next read of its address settles it.
        if status == registers.NOT_ANSWERED:
            if write:
                self.uncertain[address] = data
            return problems
        if status == registers.CORE_RESET:
            if self.core_resets == 0:
                problems.append("CORE_RESET answer without a core reset in the trace")
            if write and kind == registers.PAYLOAD:
                self.uncertain[address] = data
            return problems

        if write:
            if kind == registers.CONFIG:
                monitor = self.monitors[number]
                taken = status == registers.OK
                now = not (monitor.armed or self.busy(number))
                if taken != now and taken in self.writable.get(number, ()):
                    if taken:
                        registers.unpack_config(monitor, data, self.final)
                        monitor.known = 0
                    return problems
            expected = self.register_write(address, data)
            if expected == registers.OK:
                self.uncertain.pop(address, None)
            if status != expected:
                problems.append(f"ring write {address:#06x} status {registers.STATUS_NAMES.get(status, status)}, "
                                f"expected {registers.STATUS_NAMES[expected]}")
            return problems

        expected, value, checked = self.register_read(address)
        if address in self.uncertain and expected == registers.OK:
            value, checked = self._settle(address, data, value, checked)
        if status != expected:
            problems.append(f"ring read {address:#06x} status {registers.STATUS_NAMES.get(status, status)}, "
                            f"expected {registers.STATUS_NAMES[expected]}")
        elif (data ^ value) & checked and not any(
                not (data ^ earlier) & checked for earlier in self.window.get(address, ())):
            problems.append(f"ring read {address:#06x} data {data:016x}, expected {value:016x}")
        if address == registers.BLOCK_ID and (data ^ value) & 0x1FF:
            problems.append("BLOCK_ID disagrees with the revision and monitor count given to the checker")
        return problems

    def _settle(self, address, observed, value, checked):
        """Decide an uncertain write from the value read back."""
        pending = self.uncertain.pop(address)
        trial = copy.deepcopy(self)
        trial.uncertain = {}
        trial.register_write(address, pending)
        _, written, written_checked = trial.register_read(address)
        if (observed ^ value) & checked and not (observed ^ written) & written_checked:
            self.register_write(address, pending)
            return written, written_checked
        return value, checked
