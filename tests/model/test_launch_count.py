# =============================================================================
# test_launch_count.py : tx_frames against the copies on a port's wire
# =============================================================================

import copy
import os
import re
import sys

import pytest

import fhref
from fhref import regmap as rm

from conftest import REPO, build, run_capture

sys.path.insert(0, os.path.join(REPO, "tools"))

import gen_streams as gs  # noqa: E402


FATE_COUNTERS = ("tx_frames", "tx_late", "tx_bad_frame", "tx_time_step", "q_full",
                 "tx_flushed", "late_queue")


def frames_addr(port):
    return rm.tx_counter_addr(port, "tx_frames")


def ranged_ports(expect):
    return [port for port in range(rm.NUM_PORTS)
            if expect.counters[frames_addr(port)][0] != expect.counters[frames_addr(port)][1]]


def on_wire(capture, port):
    return sum(1 for sent in capture.copies if sent[0] == port)


def new_failures(before, after):
    return [line for line in after.messages
            if line.startswith("FAIL") and line not in before.messages]


def names_both(line, addr, first, second):
    rest = line.replace(rm.counter_name(addr), "")
    return rm.counter_name(addr) in line and \
        re.search(r"\b%d\b" % first, rest) and re.search(r"\b%d\b" % second, rest)


@pytest.fixture(scope="module")
def guard(tmp_path_factory):
    stream = build(gs.guard_at_close, tmp_path_factory.mktemp("guard"))
    return stream, fhref.run_model(stream)


def case(guard, run):
    """guard_at_close with the capture of a device that follows one run.

    The fast run sends the marginal copies of ports 3 to 6 and the slow run
    counts them late.
    """
    stream, prediction = guard
    expect = copy.deepcopy(prediction.expect)
    return stream, expect, run_capture(expect, getattr(prediction, run))


# =============================================================================
# Clean captures
# =============================================================================

@pytest.mark.parametrize("run", ["slow", "fast"])
def test_one_count_per_ranged_port(guard, run):
    stream, expect, capture = case(guard, run)
    ports = ranged_ports(expect)
    assert ports
    assert any(on_wire(capture, port) for port in range(rm.NUM_PORTS) if port not in ports)
    result = fhref.check(stream, expect, capture)
    assert result.failed == 0, result.messages

    # one check per copy, counter, sum and register, and one count per ranged port
    items = len(expect.copies) + len(expect.counters) + len(expect.sums) + \
        len(expect.registers) + len(expect.reads) + len(expect.bit_reads)
    assert result.passed == items + len(ports)

    # a tx_frames collapsed to its reading loses its count
    exact = copy.deepcopy(expect)
    for port in ports:
        reading = capture.reads[frames_addr(port)]
        single = copy.deepcopy(expect)
        single.counters[frames_addr(port)] = (reading, reading)
        exact.counters[frames_addr(port)] = (reading, reading)
        collapsed = fhref.check(stream, single, capture)
        assert collapsed.failed == 0, collapsed.messages
        assert collapsed.passed == result.passed - 1
    assert fhref.check(stream, exact, capture).passed == items


# =============================================================================
# Count against the wire
# =============================================================================

def hidden_copy(expect, capture, port, run):
    """The capture with one marginal copy of the port missing from the wire
    but still counted in tx_frames, or None where no copy can go.

    The sequence ID is taken at the launch, so a copy is taken off the fast
    run's wire only where it is the port's last.
    """
    hidden = copy.deepcopy(capture)
    if run == "slow":
        hidden.reads[frames_addr(port)] += 1
        hidden.reads[rm.tx_counter_addr(port, "tx_late")] -= 1
        return hidden
    last = max((number for number, sent in enumerate(capture.copies) if sent[0] == port),
               key=lambda number: capture.copies[number][1])
    t = capture.copies[last][1]
    if not any(item.port == port and item.marginal and item.open_ns <= t <= item.close_ns
               for item in expect.copies):
        return None
    del hidden.copies[last]
    return hidden


@pytest.mark.parametrize("run", ["slow", "fast"])
def test_marginal_copy_missing_from_the_wire(guard, run):
    stream, expect, capture = case(guard, run)
    before = fhref.check(stream, expect, capture)
    assert before.failed == 0

    checked = 0
    for port in ranged_ports(expect):
        hidden = hidden_copy(expect, capture, port, run)
        if hidden is None:
            continue
        for name in FATE_COUNTERS:
            addr = rm.tx_counter_addr(port, name)
            low, high = expect.counters[addr]
            assert low <= hidden.reads[addr] <= high, (port, name)
        addr = frames_addr(port)
        reading, sent = hidden.reads[addr], on_wire(hidden, port)
        assert sent == reading - 1 and expect.counters[addr][0] <= sent

        after = fhref.check(stream, expect, hidden)
        assert after.failed == 1, after.messages
        assert after.passed == before.passed - 1
        failures = new_failures(before, after)
        assert len(failures) == 1
        assert names_both(failures[0], addr, reading, sent), failures[0]
        checked += 1
    assert checked


@pytest.mark.parametrize("late", [False, True], ids=["counted_nowhere", "counted_late"])
def test_sent_copy_left_out_of_tx_frames(guard, late):
    stream, expect, capture = case(guard, "fast")
    before = fhref.check(stream, expect, capture)
    assert before.failed == 0

    # tx_frames one lower and, for a late count, tx_late one higher, both inside their ranges
    for port in ranged_ports(expect):
        addr, late_addr = frames_addr(port), rm.tx_counter_addr(port, "tx_late")
        if capture.reads[addr] - 1 < expect.counters[addr][0]:
            continue
        if late and capture.reads[late_addr] + 1 > expect.counters[late_addr][1]:
            continue
        break
    else:
        raise AssertionError("no ranged port whose tx_frames can drop by one")
    capture.reads[addr] -= 1
    if late:
        capture.reads[late_addr] += 1
    sent = on_wire(capture, port)
    assert sent == capture.reads[addr] + 1

    # the sum fails as well only where the copy is counted nowhere
    summed = [item for item in expect.sums if addr in item[0]]
    assert len(summed) == 1
    addrs, low, high = summed[0]
    sum_fails = not low <= sum(capture.reads[each] for each in addrs) <= high
    assert sum_fails != late

    after = fhref.check(stream, expect, capture)
    failures = new_failures(before, after)
    assert after.failed == 1 + sum_fails, after.messages
    assert after.passed == before.passed - 1 - sum_fails
    counts = [line for line in failures if "sum" not in line.lower()]
    assert len(counts) == 1, failures
    assert names_both(counts[0], addr, capture.reads[addr], sent), counts[0]


@pytest.mark.parametrize("fault", ["counter_low", "counter_high", "copy_lost"])
def test_exact_port_mismatch_reported_once(guard, fault):
    stream, expect, capture = case(guard, "slow")
    before = fhref.check(stream, expect, capture)
    assert before.failed == 0

    ports = [port for port in range(rm.NUM_PORTS)
             if port not in ranged_ports(expect) and on_wire(capture, port)]
    assert ports
    port = ports[0]
    addr = frames_addr(port)
    if fault == "copy_lost":
        capture.copies.remove(max((sent for sent in capture.copies if sent[0] == port),
                                  key=lambda sent: sent[1]))
    else:
        capture.reads[addr] += 1 if fault == "counter_high" else -1

    after = fhref.check(stream, expect, capture)
    assert after.failed == 1, after.messages
    assert after.passed == before.passed - 1
    failures = new_failures(before, after)
    assert len(failures) == 1
    if fault == "copy_lost":
        assert rm.counter_name(addr) not in failures[0], failures[0]
    else:
        assert names_both(failures[0], addr, capture.reads[addr], expect.counters[addr][0]), failures[0]
