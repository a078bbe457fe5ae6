"""Tests of the smem reference model against the interface rules."""

import random
import re
import sys
from collections import deque
from itertools import count, cycle
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.smem_model import (  # noqa: E402
    BIST_CYCLE_LIMIT,
    IDLE_REQUEST,
    QUEUE_DEPTH,
    READ_LATENCY,
    REG_BIST_BACKGROUND,
    REG_BIST_CTRL,
    REG_BIST_CYCLES,
    REG_BIST_STATUS,
    REG_FAIL_LOG0,
    REG_ID,
    REG_MARCH_ELEMENT0,
    MARCH_C_MINUS,
    Request,
    SmemModel,
)


def address(bank, row):
    return row << 2 | bank


def read(bank, row, tag=0):
    return Request(True, False, address(bank, row), 0, tag)


def write(bank, row, data, tag=0):
    return Request(True, True, address(bank, row), data, tag)


class Traffic:
    """Drives request streams into the model and matches every response to its request."""

    def __init__(self, model):
        self.model = model
        self.sources = [iter(()) for _ in range(4)]
        self.offered = [None] * 4
        self.outstanding = [deque() for _ in range(4)]
        self.completed = [[] for _ in range(4)]
        self.accepts = [[] for _ in range(4)]
        self.ready_log = []
        self.accepted_log = []

    def load(self, port, requests):
        self.sources[port] = iter(requests)
        self.offered[port] = None

    def stop(self, port):
        self.load(port, ())

    def step(self):
        for port in range(4):
            if self.offered[port] is None:
                self.offered[port] = next(self.sources[port], None)
        result = self.model.step([request or IDLE_REQUEST for request in self.offered])

        for port, response in enumerate(result.responses):
            if not response.valid:
                assert response.id == 0 and response.rdata == 0
                continue
            assert self.outstanding[port], f"port {port}: response without a request"
            request, accept_cycle = self.outstanding[port].popleft()
            assert response.id == request.id, f"port {port}: response out of order"
            if request.write:
                assert response.rdata == 0
            self.completed[port].append((request, accept_cycle, result.cycle, response))

        for port in range(4):
            if result.accepted[port]:
                self.outstanding[port].append((self.offered[port], result.cycle))
                self.accepts[port].append((self.offered[port], result.cycle))
                self.offered[port] = None
        self.ready_log.append(result.ready)
        self.accepted_log.append(result.accepted)
        return result

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=2000):
        for port in range(4):
            self.stop(port)
        for _ in range(limit):
            if not any(self.outstanding):
                return
            self.step()
        raise AssertionError("responses still outstanding")

    def latencies(self, port):
        return [respond - accept for _, accept, respond, _ in self.completed[port]]


def tagged(requests):
    """Number a stream with consecutive ids. None stands for an idle cycle."""
    tags = cycle(range(16))
    for request in requests:
        if request is None:
            yield None
        else:
            yield Request(True, request.write, request.addr, request.wdata, next(tags))


def issue_of(model, port, tag, accept_cycle):
    matches = [issue for issue in model.issues
               if issue.port == port and issue.id == tag and issue.accept_cycle == accept_cycle]
    assert len(matches) == 1
    return matches[0]


# Latency


def test_uncontended_latency_every_bank_and_lane():
    model = SmemModel()
    traffic = Traffic(model)
    observed = {}

    for bank in range(4):
        for port in range(4):
            data = 0x0123456789ABCDEF ^ (bank << 8 | port)
            traffic.load(port, [write(bank, 17 + port, data, 1)])
            traffic.run(1)
            traffic.drain()
            traffic.load(port, [read(bank, 17 + port, 2)])
            traffic.run(1)
            traffic.drain()
            request, accept, respond, response = traffic.completed[port][-1]
            assert response.rdata == data
            issue = issue_of(model, port, 2, accept)
            observed.setdefault((bank, issue.lane), []).append(respond - accept)
            assert all(latency == READ_LATENCY for latency in traffic.latencies(port))

        # Two reads in one cycle use both lanes, the lower port on R.
        for low, high in ((0, 1), (1, 3), (0, 2)):
            traffic.load(low, [read(bank, 17 + low, 3)])
            traffic.load(high, [read(bank, 17 + high, 3)])
            traffic.run(1)
            traffic.drain()
            for port, lane in ((low, "R"), (high, "RW")):
                request, accept, respond, response = traffic.completed[port][-1]
                assert issue_of(model, port, 3, accept).lane == lane
                observed.setdefault((bank, lane), []).append(respond - accept)

    assert sorted(observed) == [(bank, lane) for bank in range(4) for lane in ("R", "RW")]
    latencies = [latency for values in observed.values() for latency in values]
    assert max(latencies) == READ_LATENCY
    assert max(latencies) - min(latencies) == 0


def test_write_acknowledge_latency():
    model = SmemModel()
    traffic = Traffic(model)
    traffic.load(2, tagged(write(bank, 3, bank) for bank in range(4)))
    traffic.run(4)
    traffic.drain()
    assert traffic.latencies(2) == [READ_LATENCY] * 4


# Throughput


def test_four_ports_four_banks_sustained():
    model = SmemModel()
    traffic = Traffic(model)
    rng = random.Random(1)

    def stream(port):
        for step in count():
            bank = (port + step) % 4
            if rng.random() < 0.5:
                yield write(bank, rng.randrange(512), rng.getrandbits(64))
            else:
                yield read(bank, rng.randrange(512))

    for port in range(4):
        traffic.load(port, tagged(stream(port)))
    traffic.run(1100)

    window = traffic.accepted_log[100:1100]
    rate = sum(sum(accepted) for accepted in window) / len(window)
    assert f"{rate:.2f}" == "4.00"
    assert all(all(ready) for ready in traffic.ready_log)
    traffic.drain()
    assert all(latency == READ_LATENCY for port in range(4) for latency in traffic.latencies(port))


# Order and data


def test_random_traffic_order_and_data():
    model = SmemModel()
    traffic = Traffic(model)
    rng = random.Random(7)

    # Bank 0 is hit twice as often, and eight rows per bank make address collisions common.
    def stream():
        while True:
            if rng.random() < 0.2:
                yield None
                continue
            bank = rng.choice((0, 0, 1, 2, 3))
            row = rng.randrange(8)
            if rng.random() < 0.5:
                yield write(bank, row, rng.getrandbits(64))
            else:
                yield read(bank, row)

    for port in range(4):
        traffic.load(port, tagged(stream()))
    traffic.run(3000)
    traffic.drain()

    # Each port issues in request order, one access per port per cycle.
    for port in range(4):
        issued = [issue.accept_cycle for issue in model.issues if issue.port == port]
        assert issued == sorted(issued)
        assert len(issued) == len(traffic.completed[port]) > 2000

    # Replaying the issues gives every read its data: writes first within a cycle.
    memory = {}
    expected = {}
    by_cycle = {}
    for issue in model.issues:
        by_cycle.setdefault(issue.cycle, []).append(issue)
    for cycle_issues in by_cycle.values():
        for issue in cycle_issues:
            assert not issue.direct or issue.cycle == issue.accept_cycle + 1
        for bank in range(4):
            at_bank = [issue for issue in cycle_issues if issue.bank == bank]
            assert len(at_bank) <= 2 and sum(issue.write for issue in at_bank) <= 1
        for issue in cycle_issues:
            if issue.write:
                memory[issue.bank, issue.row] = (issue.port, issue.accept_cycle)
        for issue in cycle_issues:
            if not issue.write:
                expected[issue.port, issue.accept_cycle] = memory.get((issue.bank, issue.row))

    writes = {(port, accept): request.wdata
              for port in range(4)
              for request, accept, _, _ in traffic.completed[port] if request.write}
    for port in range(4):
        for request, accept, respond, response in traffic.completed[port]:
            assert respond - accept >= READ_LATENCY
            if request.write:
                continue
            source = expected[port, accept]
            if source is None:
                assert response.rdata is None
            else:
                assert response.rdata == writes[source]


def test_queued_write_completes_before_later_requests():
    model = SmemModel()
    traffic = Traffic(model)

    traffic.load(0, tagged(write(0, row % 512, row) for row in count()))
    stream = [write(0, 5, 0xC0FFEE)] + [read(1 + step % 3, step) for step in range(60)]
    traffic.load(1, tagged(stream))
    traffic.run(80)
    traffic.drain()

    first = issue_of(model, 1, 0, 0)
    assert first.write and not first.direct
    completed = traffic.completed[1]
    assert [request for request, _, _, _ in completed] == list(tagged(stream))
    assert completed[0][2] - completed[0][1] <= READ_LATENCY + 2
    assert all(respond > completed[0][2] for _, _, respond, _ in completed[1:])
    reads = [issue for issue in model.issues if issue.port == 1 and not issue.write]
    assert all(issue.cycle > first.cycle for issue in reads)


# Round-robin


def writer_waits(pointer_rule, offset, cycles):
    model = SmemModel(pointer_rule=pointer_rule)
    traffic = Traffic(model)
    traffic.load(0, tagged(write(0, row % 512, row) for row in count()))
    traffic.load(2, tagged(read(0, row % 512) for row in count()))
    traffic.run(20 + offset)
    traffic.load(1, [write(0, 300, 0xAB, 9)])
    traffic.run(cycles)
    return model, traffic


@pytest.mark.parametrize("offset", range(6))
def test_writer_issues_within_two_cycles(offset):
    model, traffic = writer_waits("first", offset, 20)
    issued = [issue for issue in model.issues if issue.port == 1]
    assert len(issued) == 1
    assert issued[0].cycle - (traffic.accepts[1][0][1] + 1) <= 2


# Moving the pointer past the last port granted lets ports 0 and 2 share bank 0 forever.
def test_pointer_past_last_starves_writer():
    model, traffic = writer_waits("last", 3, 500)
    assert not [issue for issue in model.issues if issue.port == 1]
    assert len(model.queues[0][1]) == 1

    traffic.drain()
    assert len(traffic.completed[1]) == 1


# Queue full


@pytest.mark.parametrize("depth", (4, QUEUE_DEPTH, 12))
def test_queue_full_stalls_and_recovers(depth):
    model = SmemModel(queue_depth=depth)
    traffic = Traffic(model)
    traffic.load(0, tagged(write(0, row % 512, row) for row in count()))
    traffic.load(1, tagged(write(0, row % 512, row << 32) for row in count()))

    peak = 0
    for _ in range(200):
        traffic.step()
        peak = max(peak, len(model.queues[0][1]))
    assert peak == depth
    assert not all(ready[1] for ready in traffic.ready_log[-20:])

    traffic.stop(0)
    traffic.run(3 * depth + 10)
    recovered = traffic.ready_log[-10:]
    assert all(ready[1] for ready in recovered)
    assert all(accepted[1] for accepted in traffic.accepted_log[-10:])

    # A push is refused when the queue was full at the start of the cycle, even if it pops in
    # that cycle, so a lone stream settles one entry below full.
    assert len(model.queues[0][1]) == depth - 1
    traffic.drain()
    assert sum(len(model.queues[0][port]) for port in range(4)) == 0


# Forwarding


def test_same_row_write_and_read_in_one_cycle():
    model = SmemModel()
    traffic = Traffic(model)
    traffic.load(3, [write(2, 77, 0x1111, 1)])
    traffic.run(1)
    traffic.drain()

    traffic.load(0, [write(2, 77, 0x2222_3333_4444_5555, 2)])
    traffic.load(1, [read(2, 77, 3)])
    traffic.run(1)
    traffic.drain()

    request, accept, respond, response = traffic.completed[1][-1]
    assert response.rdata == 0x2222_3333_4444_5555
    assert respond - accept == READ_LATENCY
    write_issue = issue_of(model, 0, 2, accept)
    read_issue = issue_of(model, 1, 3, accept)
    assert write_issue.cycle == read_issue.cycle
    assert (write_issue.lane, read_issue.lane) == ("RW", "R")


# Register map


def test_register_reset_values_and_access():
    model = SmemModel()
    assert model.read_register(REG_ID) == 0x534D0001
    assert model.read_register(REG_BIST_CTRL) == 0xF0
    assert model.read_register(REG_BIST_STATUS) == 0
    assert model.read_register(REG_BIST_CYCLES) == 0
    assert model.read_register(REG_BIST_BACKGROUND) == 0
    assert [model.read_register(REG_MARCH_ELEMENT0 + n) for n in range(8)] == list(MARCH_C_MINUS)
    assert [model.read_register(REG_FAIL_LOG0 + n) for n in range(16)] == [0] * 16
    assert model.read_register(0x05) == 0 and model.read_register(0xFF) == 0

    model.write_register(REG_ID, 0)
    model.write_register(REG_BIST_STATUS, 0xFFFFFFFF)
    model.write_register(0x20, 0x1234)
    assert model.read_register(REG_ID) == 0x534D0001
    assert model.read_register(REG_BIST_STATUS) == 0
    assert model.read_register(0x20) == 0

    model.write_register(REG_BIST_BACKGROUND, 0xA5A5_5A5A)
    assert model.read_register(REG_BIST_BACKGROUND) == 0xA5A5_5A5A

    # START reads back 0; writes while BUSY are ignored.
    model.write_register(REG_MARCH_ELEMENT0 + 1, 0)
    model.write_register(REG_BIST_CTRL, 0x11)
    assert model.read_register(REG_BIST_CTRL) == 0x10
    assert model.read_register(REG_BIST_STATUS) & 1
    model.write_register(REG_BIST_BACKGROUND, 0)
    model.write_register(REG_MARCH_ELEMENT0, 0)
    model.write_register(REG_BIST_CTRL, 0xF1)
    assert model.read_register(REG_BIST_BACKGROUND) == 0xA5A5_5A5A
    assert model.read_register(REG_MARCH_ELEMENT0) == 0x021
    assert model.read_register(REG_BIST_CTRL) == 0x10
    model.run_until_bist_done()
    assert model.read_register(REG_BIST_STATUS) == 0x2
    assert model.read_register(REG_BIST_CYCLES) == 4 * 512 + model.bist_overhead

    model.reset()
    assert model.read_register(REG_BIST_CTRL) == 0xF0
    assert model.read_register(REG_BIST_BACKGROUND) == 0
    assert model.read_register(REG_BIST_STATUS) == 0


def test_bist_with_no_banks_ends_at_once():
    model = SmemModel()
    model.write_register(REG_BIST_CTRL, 0x01)
    model.step()
    assert model.read_register(REG_BIST_STATUS) == 0x2
    assert not any(model.test_req)


# BIST


def test_march_c_minus_cycle_count():
    model = SmemModel()
    model.write_register(REG_BIST_CTRL, 0xF1)
    model.run_until_bist_done()
    cycles = model.read_register(REG_BIST_CYCLES)
    assert model.bist_operation_cycles == 4 * 512 * 10 == 20480
    assert cycles == 20480 + model.bist_overhead == 20488
    assert cycles <= BIST_CYCLE_LIMIT
    assert model.read_register(REG_BIST_STATUS) == 0x2


# Expected fail records of one stuck bit each, March C- with background 0, all banks enabled.
# Row 8 has row[3] ^ row[0] = 1, so a physical stuck-at-1 reads as a logical 0 and fails the r1
# reads of elements 2 and 4. Row 9 maps straight through and fails the r0 reads of 1, 3 and 5.
STUCK_BIT_CASES = [
    pytest.param(
        dict(bank=2, macro=1, row=8, bit=13, value=1),
        [0x80051021, 0x80091021, 0x80051023, 0x80091023],
        [0x2043, 0x2043, 0x2047, 0x2047],
        0x00200406,
        id="bank2-macro1-row8-bit13-stuck1",
    ),
    pytest.param(
        dict(bank=0, macro=0, row=9, bit=30, value=1),
        [0x80024024, 0x80064024, 0x800A4024, 0x80024026, 0x80064026, 0x800A4026],
        [0x8049, 0x8049, 0x8049, 0x804D, 0x804D, 0x804D],
        0x00010606,
        id="bank0-macro0-row9-bit30-stuck1",
    ),
]


@pytest.mark.parametrize("fault, log_words, bus_words, status", STUCK_BIT_CASES)
def test_stuck_bit_fail_records(fault, log_words, bus_words, status):
    model = SmemModel()
    model.plant_stuck_bit(**fault)
    model.write_register(REG_BIST_CTRL, 0xF1)
    model.run_until_bist_done()

    log = [model.read_register(REG_FAIL_LOG0 + n) for n in range(16)]
    assert log == log_words + [0] * (16 - len(log_words))
    assert [record.bus for record in model.fail_log] == bus_words
    assert model.read_register(REG_BIST_STATUS) == status


def test_fail_capture_bank_order_and_overflow():
    model = SmemModel()
    model.plant_stuck_bit(bank=3, macro=0, row=100, bit=0, value=1)
    model.plant_stuck_bit(bank=1, macro=0, row=100, bit=8, value=1)
    for row in range(200, 204):
        model.plant_stuck_bit(bank=2, macro=1, row=row, bit=31, value=0)
    model.write_register(REG_BIST_CTRL, 0xF1)
    model.run_until_bist_done()

    status = model.read_register(REG_BIST_STATUS)
    assert status & 0x7 == 0x6
    assert status >> 8 & 0x1F == 16
    assert status >> 13 & 1
    assert status >> 16 & 0xFF == (1 << 2 * 1 + 0) | (1 << 2 * 2 + 1) | (1 << 2 * 3 + 0)

    # Row 100 has row[3] ^ row[0] = 0, so stuck-at-1 fails the r0 reads, in banks 1 then 3.
    records = model.fail_log
    assert [(record.bank, record.element, record.row) for record in records[:2]] == \
        [(1, 1, 100), (3, 1, 100)]
    assert records[0].lanes == 0b0010 and records[1].lanes == 0b0001

    # Passes run in the order (0, RW), (0, R), (1, RW), (1, R).
    passes = [(record.macro, record.port) for record in records]
    assert passes == [(0, 0)] * 6 + [(0, 1)] * 6 + [(1, 0)] * 4


def test_bist_background_inverse():
    model = SmemModel()
    model.plant_stuck_bit(bank=1, macro=1, row=0, bit=4, value=0)
    model.write_register(REG_BIST_BACKGROUND, 0xFFFFFFFF)
    model.write_register(REG_BIST_CTRL, 0x21)
    model.run_until_bist_done()
    assert {record.element for record in model.fail_log} == {1, 3, 5}
    assert all(record.bank == 1 and record.lanes == 1 for record in model.fail_log)


def test_bist_ownership_under_traffic():
    model = SmemModel()
    traffic = Traffic(model)

    # Short program: up w0, up r0
    model.write_register(REG_MARCH_ELEMENT0 + 1, 0x001)
    model.write_register(REG_MARCH_ELEMENT0 + 2, 0)

    # Ports 0 and 1 contend for bank 1 with writes, so their queues there fill up.
    traffic.load(0, tagged(write(1, row % 512, row) for row in count()))
    traffic.load(1, tagged(write(1, row % 512, row << 32) for row in count()))
    traffic.load(2, tagged(read(2, row % 512) for row in count()))
    traffic.load(3, tagged(read(3, row % 512) for row in count()))
    traffic.run(40)
    queued = sum(len(model.queues[1][port]) for port in range(4))
    assert queued > 4

    model.write_register(REG_BIST_CTRL, 0x21)
    start = model.cycle
    for _ in range(2 * 4096):
        if not model.busy:
            break
        traffic.step()
    assert not model.busy
    done = model.cycle
    traffic.run(60)
    traffic.drain()

    events = {(bank, kind): cycle for cycle, bank, kind in model.ownership_events}
    request, grant, release = (events[1, kind] for kind in ("request", "grant", "release"))
    assert start < request < grant < release < done
    assert done - start == model.read_register(REG_BIST_CYCLES)
    assert done - start == 4 * 512 * 2 + model.bist_overhead + (grant - request)

    # Queued requests drain first, and nothing new is pushed or issued for bank 1.
    to_bank1 = [issue for issue in model.issues if issue.bank == 1]
    draining = [issue for issue in to_bank1 if request <= issue.cycle < grant]
    assert len(draining) == queued
    assert not any(issue.direct for issue in draining)
    assert not [issue for issue in to_bank1 if grant <= issue.cycle < release]
    assert [issue for issue in to_bank1 if issue.cycle >= release]

    # Ports 0 and 1 stall while ports 2 and 3 keep streaming.
    owned = traffic.ready_log[grant + 2:release]
    assert not any(ready[0] or ready[1] for ready in owned)
    assert all(ready[2] and ready[3] for ready in owned)
    assert all(accepted[2] and accepted[3] for accepted in traffic.accepted_log[grant:release])
    assert model.bist_operation_cycles == 4 * 512 * 2
    assert model.read_register(REG_BIST_STATUS) == 0x2


def test_queue_depth_matches_the_rtl_package():
    package = (Path(__file__).resolve().parents[1] / "rtl" / "smem_pkg.sv").read_text()
    match = re.search(r"localparam int QUEUE_DEPTH\s*=\s*(\d+);", package)
    assert match, "QUEUE_DEPTH not found in the package"
    assert int(match.group(1)) == SmemModel().queue_depth
