"""Cycle-accurate reference model of smem at its requester ports.

We call step() once per clk cycle with the four ports' request inputs and get back req_ready and
the rsp_* outputs of that cycle. Inside, the model keeps the skid buffers, the scheduler with its
order lists and bank queues, the fixed response pipeline, the bank contents, the register map and
a BIST engine that runs its march one operation per cycle. The register-port crossing and the
resets are modelled at transaction level only (read_register, write_register and reset take effect
between two cycles, without synchroniser or handshake delays).
"""

from collections import deque
from dataclasses import dataclass, field

PORT_COUNT = 4
BANK_COUNT = 4
MACRO_COUNT = 2
ROW_COUNT = 512
QUEUE_DEPTH = 12
SKID_DEPTH = 2

# The requester samples a response 8 edges after acceptance and the scheduler decides the issue
# in the cycle right after acceptance, so a response leaves the port 7 cycles after its issue.
READ_LATENCY = 8
ISSUE_TO_RESPONSE = 7

# BIST overhead in an idle system: 2 cycles from START to the grants seen by the engine, 5 from
# the last operation until test_req falls (its record has passed the fail capture), and 1 for the
# grants to fall, in which cycle DONE is set.
BIST_OVERHEAD = 8
BIST_CYCLE_LIMIT = 24576
FAIL_LOG_DEPTH = 16

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# Register map
REG_ID = 0x00
REG_BIST_CTRL = 0x01
REG_BIST_STATUS = 0x02
REG_BIST_CYCLES = 0x03
REG_BIST_BACKGROUND = 0x04
REG_MARCH_ELEMENT0 = 0x08
REG_FAIL_LOG0 = 0x10

ID_VALUE = 0x534D0001
BIST_CTRL_RESET = 0x000000F0
MARCH_C_MINUS = (0x021, 0x0C5, 0x095, 0x0C7, 0x097, 0x001, 0x000, 0x000)

RW_LANE = "RW"
R_LANE = "R"


@dataclass(frozen=True)
class Request:
    valid: bool = False
    write: bool = False
    addr: int = 0
    wdata: int = 0
    id: int = 0


@dataclass(frozen=True)
class Response:
    valid: bool = False
    id: int = 0
    rdata: int | None = 0


IDLE_REQUEST = Request()
IDLE_RESPONSE = Response()


@dataclass
class StepResult:
    cycle: int
    ready: list
    accepted: list
    responses: list


@dataclass
class Entry:
    port: int
    write: bool
    bank: int
    row: int
    wdata: int
    id: int
    accept_cycle: int


@dataclass(frozen=True)
class Issue:
    cycle: int
    port: int
    bank: int
    row: int
    write: bool
    id: int
    lane: str
    direct: bool
    accept_cycle: int


@dataclass(frozen=True)
class FailRecord:
    bank: int
    macro: int
    port: int
    row: int
    lanes: int
    element: int

    @property
    def bus(self):
        """The bank's 16-bit fail_rec value."""
        return 1 | self.macro << 1 | self.port << 2 | self.row << 3 | self.lanes << 12

    @property
    def log_word(self):
        """The FAIL_LOGn register value."""
        return (self.macro | self.port << 1 | self.row << 2 | self.lanes << 11
                | self.bank << 15 | self.element << 17 | 1 << 31)


@dataclass(frozen=True)
class MarchOperation:
    macro: int
    port: int
    element: int
    row: int
    write: bool
    inverse: bool


def decode_element(value):
    """Return (enable, down, ops) of a MARCH_ELEMENTn value, ops as (write, inverse) pairs."""
    enable = bool(value & 1)
    down = bool(value >> 1 & 1)
    count = (value >> 2 & 3) + 1
    ops = []
    for index in range(count):
        op = value >> (4 + 2 * index) & 3
        ops.append((bool(op & 2), bool(op & 1)))
    return enable, down, ops


def checkerboard_mask(row):
    """Physical minus logical data of a row: every bit flips where row[3] ^ row[0] is 1."""
    return MASK32 if (row >> 3 ^ row) & 1 else 0


def byte_lanes(difference):
    return sum(1 << lane for lane in range(4) if difference >> (8 * lane) & 0xFF)


@dataclass
class BistEngine:
    state: str = "idle"
    banks: int = 0
    start_cycle: int = 0
    operations: list = field(default_factory=list)
    next_operation: int = 0
    last_operation_cycle: int = 0


class SmemModel:
    # pointer_rule "last" moves the round-robin pointer past the last port granted instead of
    # the first. It breaks the arbitration rule and is kept only to show the starvation it causes.
    def __init__(self, queue_depth=QUEUE_DEPTH, pointer_rule="first", bist_overhead=BIST_OVERHEAD):
        if pointer_rule not in ("first", "last"):
            raise ValueError("pointer_rule must be 'first' or 'last'")
        if bist_overhead < 5:
            raise ValueError("bist_overhead must leave at least one cycle of drain")
        self.queue_depth = queue_depth
        self.pointer_rule = pointer_rule
        self.bist_overhead = bist_overhead
        self.cycle = 0
        self.memory = [[[None] * ROW_COUNT for _ in range(MACRO_COUNT)] for _ in range(BANK_COUNT)]
        self.stuck_bits = {}
        self.issues = []
        self.ownership_events = []
        self.bist_operation_cycles = 0
        self.reset()

    # Reset and faults

    def reset(self):
        """Core reset at transaction level: drops everything in flight, keeps the bank contents."""
        self.skid = [deque() for _ in range(PORT_COUNT)]
        self.ready = [True] * PORT_COUNT
        self.queues = [[deque() for _ in range(PORT_COUNT)] for _ in range(BANK_COUNT)]
        self.order = [deque() for _ in range(PORT_COUNT)]
        self.pointer = [0] * BANK_COUNT
        self.pending = {}

        self.test_req = [False] * BANK_COUNT
        self.test_gnt = [False] * BANK_COUNT
        self.issued_last = [False] * BANK_COUNT
        self.bist_own = [False] * BANK_COUNT
        self.engine = BistEngine()
        self.start_requested = False

        self.bist_banks = BIST_CTRL_RESET >> 4 & 0xF
        self.background = 0
        self.march = list(MARCH_C_MINUS)
        self.busy = False
        self.done = False
        self.fail = False
        self.overflow = False
        self.macro_fail = 0
        self.fail_log = []
        self.bist_cycles = 0

    def plant_stuck_bit(self, bank, macro, row, bit, value):
        """Force bit `bit` of macro word `row` (physical data, as seen at dout) to `value`."""
        self.stuck_bits.setdefault((bank, macro, row), []).append((bit, value & 1))

    def clear_faults(self):
        self.stuck_bits.clear()

    def _read_macro(self, bank, macro, row):
        value = self.memory[bank][macro][row]
        if value is None:
            return None
        for bit, stuck in self.stuck_bits.get((bank, macro, row), ()):
            value = value & ~(1 << bit) | stuck << bit
        return value

    def _read_word(self, bank, row):
        low = self._read_macro(bank, 0, row)
        high = self._read_macro(bank, 1, row)
        if low is None or high is None:
            return None
        return high << 32 | low

    def _write_word(self, bank, row, data):
        self.memory[bank][0][row] = data & MASK32
        self.memory[bank][1][row] = data >> 32 & MASK32

    # Register port

    def read_register(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_BIST_CTRL:
            return self.bist_banks << 4
        if addr == REG_BIST_STATUS:
            return (int(self.busy) | int(self.done) << 1 | int(self.fail) << 2
                    | len(self.fail_log) << 8 | int(self.overflow) << 13 | self.macro_fail << 16)
        if addr == REG_BIST_CYCLES:
            return self.bist_cycles
        if addr == REG_BIST_BACKGROUND:
            return self.background
        if REG_MARCH_ELEMENT0 <= addr < REG_MARCH_ELEMENT0 + 8:
            return self.march[addr - REG_MARCH_ELEMENT0]
        if REG_FAIL_LOG0 <= addr < REG_FAIL_LOG0 + FAIL_LOG_DEPTH:
            index = addr - REG_FAIL_LOG0
            return self.fail_log[index].log_word if index < len(self.fail_log) else 0
        return 0

    def write_register(self, addr, value):
        """Core-side register write. Fields outside the defined ones are not stored."""
        if self.busy:
            return
        if addr == REG_BIST_CTRL:
            self.bist_banks = value >> 4 & 0xF
            if value & 1:
                self._start_bist()
        elif addr == REG_BIST_BACKGROUND:
            self.background = value & MASK32
        elif REG_MARCH_ELEMENT0 <= addr < REG_MARCH_ELEMENT0 + 8:
            self.march[addr - REG_MARCH_ELEMENT0] = value & 0xFFF

    def _start_bist(self):
        self.busy = True
        self.done = False
        self.fail = False
        self.overflow = False
        self.macro_fail = 0
        self.fail_log = []
        self.start_requested = True

    # March program

    def march_operations(self):
        """Every operation of one run, in the order the engine sends them."""
        elements = []
        for value in self.march:
            enable, down, ops = decode_element(value)
            if not enable:
                break
            elements.append((down, ops))

        operations = []
        for macro, port in ((0, 0), (0, 1), (1, 0), (1, 1)):
            for element, (down, ops) in enumerate(elements):
                rows = range(ROW_COUNT - 1, -1, -1) if down else range(ROW_COUNT)
                for row in rows:
                    for write, inverse in ops:
                        operations.append(MarchOperation(macro, 0 if write else port, element,
                                                         row, write, inverse))
        return operations

    def _execute_operation(self, operation):
        data = self.background ^ (MASK32 if operation.inverse else 0)
        mask = checkerboard_mask(operation.row)
        for bank in range(BANK_COUNT):
            if not self.engine.banks >> bank & 1:
                continue
            if operation.write:
                self.memory[bank][operation.macro][operation.row] = data ^ mask
                continue

            # An unknown cell (never written) can match nothing, so it fails in every byte lane.
            physical = self._read_macro(bank, operation.macro, operation.row)
            if physical is None:
                lanes = 0xF
            else:
                lanes = byte_lanes((physical ^ mask) ^ data)
            if lanes:
                self._capture_failure(FailRecord(bank, operation.macro, operation.port,
                                                 operation.row, lanes, operation.element))

    def _capture_failure(self, record):
        self.fail = True
        self.macro_fail |= 1 << (2 * record.bank + record.macro)
        if len(self.fail_log) < FAIL_LOG_DEPTH:
            self.fail_log.append(record)
        else:
            self.overflow = True

    # Cycle step

    def step(self, requests=None):
        now = self.cycle
        if requests is None:
            requests = [IDLE_REQUEST] * PORT_COUNT
        requests = [request or IDLE_REQUEST for request in requests]

        ready = list(self.ready)
        responses = [IDLE_RESPONSE] * PORT_COUNT
        for port, response in self.pending.pop(now, ()):
            responses[port] = response

        grants_seen = list(self.test_gnt)
        self._schedule(now)
        self._run_engine(now, grants_seen)

        accepted = []
        for port, request in enumerate(requests):
            take = bool(request.valid and ready[port])
            if take:
                self.skid[port].append(Entry(port, bool(request.write), request.addr & 3,
                                             request.addr >> 2 & 0x1FF, request.wdata & MASK64,
                                             request.id & 0xF, now))
            assert len(self.skid[port]) <= SKID_DEPTH
            self.ready[port] = len(self.skid[port]) < SKID_DEPTH
            accepted.append(take)

        self.cycle = now + 1
        return StepResult(now, ready, accepted, responses)

    def _schedule(self, now):
        # A bank stays closed to new issue until the scheduler has released it
        blocked = [request or grant for request, grant in zip(self.test_req, self.test_gnt)]
        occupancy = [[len(queue) for queue in bank_queues] for bank_queues in self.queues]

        # Candidates
        candidates = [None] * PORT_COUNT
        for port in range(PORT_COUNT):
            if self.order[port]:
                bank = self.order[port][0]
                candidates[port] = (self.queues[bank][port][0], True)
            elif self.skid[port] and not blocked[self.skid[port][0].bank]:
                candidates[port] = (self.skid[port][0], False)

        # Round-robin grant per bank
        granted = [[] for _ in range(BANK_COUNT)]
        for bank in range(BANK_COUNT):
            write_taken = False
            for offset in range(PORT_COUNT):
                port = (self.pointer[bank] + offset) % PORT_COUNT
                candidate = candidates[port]
                if candidate is None or candidate[0].bank != bank:
                    continue
                if len(granted[bank]) == 2 or (candidate[0].write and write_taken):
                    continue
                granted[bank].append(port)
                write_taken |= candidate[0].write
            if granted[bank]:
                chosen = granted[bank][0] if self.pointer_rule == "first" else granted[bank][-1]
                self.pointer[bank] = (chosen + 1) % PORT_COUNT

        # Issue
        issued_direct = [False] * PORT_COUNT
        for bank in range(BANK_COUNT):
            if not granted[bank]:
                continue
            entries = []
            for port in granted[bank]:
                entry, queued = candidates[port]
                if queued:
                    self.queues[bank][port].popleft()
                    self.order[port].popleft()
                else:
                    self.skid[port].popleft()
                    issued_direct[port] = True
                entries.append((entry, queued))
            self._access_bank(now, bank, entries)

        # Push
        for port in range(PORT_COUNT):
            if issued_direct[port] or not self.skid[port]:
                continue
            head = self.skid[port][0]
            if blocked[head.bank] or occupancy[head.bank][port] >= self.queue_depth:
                continue
            self.skid[port].popleft()
            self.queues[head.bank][port].append(head)
            self.order[port].append(head.bank)

        # Ownership
        for bank in range(BANK_COUNT):
            if self.test_req[bank] and not self.test_gnt[bank]:
                if not any(occupancy[bank]) and not granted[bank] and not self.issued_last[bank]:
                    self.test_gnt[bank] = True
                    self.bist_own[bank] = True
                    self.ownership_events.append((now, bank, "grant"))
            elif not self.test_req[bank] and self.test_gnt[bank]:
                self.test_gnt[bank] = False
                self.bist_own[bank] = False
                self.ownership_events.append((now, bank, "release"))
            self.issued_last[bank] = bool(granted[bank])

    def _access_bank(self, now, bank, entries):
        writes = [entry for entry, _ in entries if entry.write]
        reads = sorted((entry for entry, _ in entries if not entry.write), key=lambda e: e.port)
        assert len(entries) <= 2 and len(writes) <= 1

        # Port rule
        lanes = {}
        for entry in writes:
            lanes[entry.port] = RW_LANE
        for index, entry in enumerate(reads):
            lanes[entry.port] = R_LANE if index == 0 else RW_LANE

        # The write goes first so that a read of the same row in this cycle sees the new data.
        for entry in writes:
            self._write_word(bank, entry.row, entry.wdata)
        for entry, queued in entries:
            if entry.write:
                response = Response(True, entry.id, 0)
            else:
                response = Response(True, entry.id, self._read_word(bank, entry.row))
            self.pending.setdefault(now + ISSUE_TO_RESPONSE, []).append((entry.port, response))
            self.issues.append(Issue(now, entry.port, bank, entry.row, entry.write, entry.id,
                                     lanes[entry.port], not queued, entry.accept_cycle))

    def _run_engine(self, now, grants_seen):
        engine = self.engine

        if self.start_requested:
            self.start_requested = False
            engine.start_cycle = now
            engine.banks = self.bist_banks
            if engine.banks == 0:
                self._finish_bist(now)
                self.bist_cycles = 0
                return
            engine.operations = self.march_operations()
            engine.next_operation = 0
            engine.state = "request"
            for bank in range(BANK_COUNT):
                if engine.banks >> bank & 1:
                    self.test_req[bank] = True
                    self.ownership_events.append((now + 1, bank, "request"))
            return

        if engine.state == "request":
            if all(grants_seen[bank] for bank in range(BANK_COUNT) if engine.banks >> bank & 1):
                engine.state = "run"

        if engine.state == "run":
            self._execute_operation(engine.operations[engine.next_operation])
            engine.next_operation += 1
            if engine.next_operation == len(engine.operations):
                engine.last_operation_cycle = now
                engine.state = "drain"
            return

        # The drain covers compare, fail record and fail capture of the last read.
        if engine.state == "drain":
            if now == engine.last_operation_cycle + self.bist_overhead - 4:
                self.test_req = [False] * BANK_COUNT
                engine.state = "release"
            return

        if engine.state == "release":
            if not any(grants_seen):
                self._finish_bist(now)

    def _finish_bist(self, now):
        engine = self.engine
        for bank in range(BANK_COUNT):
            if engine.banks >> bank & 1:
                for macro in range(MACRO_COUNT):
                    self.memory[bank][macro] = [None] * ROW_COUNT
        self.bist_operation_cycles = len(engine.operations)
        self.bist_cycles = min(now + 1 - engine.start_cycle, 0xFFFF)
        self.busy = False
        self.done = True
        engine.state = "idle"

    # Convenience

    def run_until_bist_done(self, limit=100000):
        for _ in range(limit):
            if not self.busy:
                return
            self.step()
        raise RuntimeError("BIST run did not finish")
