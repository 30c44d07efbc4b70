# =============================================================================
# test_counter_sum.py : counter_sum items of the port fate counters
# =============================================================================

import copy
import glob
import os
import re
import sys

import pytest

import fhref
from fhref import regmap as rm
from fhref.streamio import Item

from conftest import REPO, Bench, Message, Section, build, run_capture, simple_ports

sys.path.insert(0, os.path.join(REPO, "tools"))

import gen_streams as gs  # noqa: E402

FATE_COUNTERS = ("tx_frames", "tx_late", "tx_bad_frame", "tx_time_step", "q_full",
                 "tx_flushed", "late_queue")


def fate_addrs(port):
    return tuple(rm.tx_counter_addr(port, name) for name in FATE_COUNTERS)


def items(sums):
    return sorted((tuple(addrs), low, high) for addrs, low, high in sums)


def run_sum(run, port):
    return sum(run.counters[addr] for addr in fate_addrs(port))


def ranged_ports(counters):
    return [port for port in range(rm.NUM_PORTS)
            if any(counters[addr][0] != counters[addr][1] for addr in fate_addrs(port))]


def new_failures(before, after):
    return [line for line in after.messages
            if line.startswith("FAIL") and line not in before.messages]


# =============================================================================
# Expect file
# =============================================================================

def test_counter_sum_round_trip(tmp_path):
    path = os.path.join(str(tmp_path), "sums.expect")
    port_three = " ".join("%04x" % addr for addr in fate_addrs(3))
    port_six = " ".join("%04x" % addr for addr in fate_addrs(6))
    with open(path, "w") as handle:
        handle.write("# two ports with fate ranges\n")
        handle.write("counter_range %04x 0 3\n" % rm.tx_counter_addr(3, "tx_frames"))
        handle.write("counter_sum 8 8 %s\n" % port_three)
        handle.write("counter_sum 9 10 %s   # one copy may be lost\n" % port_six)
    expect = fhref.read_expect(path)
    assert items(expect.sums) == [(fate_addrs(3), 8, 8), (fate_addrs(6), 9, 10)]
    assert expect.counters[rm.tx_counter_addr(3, "tx_frames")] == (0, 3)

    again = os.path.join(str(tmp_path), "again.expect")
    fhref.write_expect(expect, again)
    with open(again) as handle:
        written = [line.split() for line in handle if line.startswith("counter_sum")]
    assert sorted((int(words[1]), int(words[2]), tuple(int(w, 16) for w in words[3:]))
                  for words in written) == [(8, 8, fate_addrs(3)), (9, 10, fate_addrs(6))]
    assert items(fhref.read_expect(again).sums) == items(expect.sums)


def test_expect_without_sums(tmp_path):
    path = os.path.join(str(tmp_path), "plain.expect")
    with open(path, "w") as handle:
        handle.write("counter %04x 1\n" % rm.tx_counter_addr(0, "tx_frames"))
    assert fhref.read_expect(path).sums == []
    assert fhref.Expect().sums == []


@pytest.mark.parametrize("line", [
    "counter_sum",
    "counter_sum 1 2",
    "counter_sum 3 2 1040",
    "counter_sum 1 2 1040 10g2",
    "counter_sum 1 2 0x1040x",
    "counter_sum one 2 1040",
    "counter_sum 1 2.5 1040",
    "counter_sum 1 - 1040",
])
def test_malformed_counter_sum_refused(tmp_path, line):
    good = os.path.join(str(tmp_path), "good.expect")
    with open(good, "w") as handle:
        handle.write("counter_sum 1 2 1040\n")
    assert items(fhref.read_expect(good).sums) == [((0x1040,), 1, 2)]

    path = os.path.join(str(tmp_path), "bad.expect")
    with open(path, "w") as handle:
        handle.write(line + "\n")
    with pytest.raises(fhref.FormatError):
        fhref.read_expect(path)


# =============================================================================
# Checker
# =============================================================================

def guard_case(tmp_path, run="slow"):
    """guard_at_close with the capture of a device that follows one run.

    Ports 3 to 6 send or drop late copies that reach their windows' closing,
    so tx_frames and tx_late are ranges whose sum is fixed.
    """
    stream = build(gs.guard_at_close, tmp_path)
    prediction = fhref.run_model(stream)
    return stream, prediction.expect, run_capture(prediction.expect, getattr(prediction, run))


def test_sum_inside_its_range_passes(tmp_path):
    stream, expect, capture = guard_case(tmp_path)
    assert expect.sums
    result = fhref.check(stream, expect, capture)
    assert result.failed == 0, result.messages

    without = copy.deepcopy(expect)
    without.sums = []
    assert result.passed == fhref.check(stream, without, capture).passed + len(expect.sums)


@pytest.mark.parametrize("step, run", [(-1, "slow"), (1, "fast")],
                         ids=["counted_nowhere", "counted_twice"])
def test_sum_outside_its_range_fails_once(tmp_path, step, run):
    # The slow run counts the marginal copies late and the fast run sends
    # them, so tx_late can drop by one in the first and rise in the second.
    stream, expect, capture = guard_case(tmp_path, run)
    before = fhref.check(stream, expect, capture)
    assert before.failed == 0

    # one counter of a port moved by a copy, still inside its own range
    # tx_frames is left alone, because the launch count would catch it too.
    launched = {rm.tx_counter_addr(port, "tx_frames") for port in range(rm.NUM_PORTS)}
    for addrs, low, high in expect.sums:
        total = sum(capture.reads[addr] for addr in addrs)
        if total != (low if step < 0 else high):
            continue
        movable = [addr for addr in addrs
                   if addr not in launched
                   and expect.counters[addr][0] <= capture.reads[addr] + step <= expect.counters[addr][1]]
        if movable:
            break
    else:
        raise AssertionError("no port whose counters can hide a lost or doubled copy")
    capture.reads[movable[0]] += step
    low_counter, high_counter = expect.counters[movable[0]]
    assert low_counter <= capture.reads[movable[0]] <= high_counter

    after = fhref.check(stream, expect, capture)
    assert after.failed == 1
    assert after.passed == before.passed - 1
    failures = new_failures(before, after)
    assert len(failures) == 1
    assert "sum" in failures[0].lower()
    assert re.search(r"\b%d\b" % (total + step), failures[0]), failures[0]


def test_sum_address_not_read_back_fails(tmp_path):
    stream, expect, capture = guard_case(tmp_path)
    before = fhref.check(stream, expect, capture)
    addrs = expect.sums[0][0]
    del capture.reads[addrs[1]]
    after = fhref.check(stream, expect, capture)
    failures = new_failures(before, after)
    assert after.failed == 2
    assert any("sum" in line.lower() for line in failures), failures


# =============================================================================
# Model
# =============================================================================

def test_copy_on_time_has_no_sum(tmp_path):
    bench = Bench(str(tmp_path), ports=simple_ports(1))
    message = Message(seq=0, sections=[Section(1, 0, 4)])
    t, _ = bench.place(message, 1000)
    bench.send(t, message.frame())
    result = bench.run()
    assert result.tx(0, "tx_frames") == 1

    stream = fhref.read_stream(os.path.join(str(tmp_path), "case.stream"))
    prediction = fhref.run_model(stream)
    assert not prediction.ranges
    assert prediction.expect.sums == []
    with open(result.path) as handle:
        assert not any(line.startswith("counter_sum") for line in handle)


def test_guard_at_close_sums_follow_the_runs(tmp_path):
    prediction = fhref.run_model(build(gs.guard_at_close, tmp_path))
    ports = ranged_ports(prediction.expect.counters)
    assert ports
    wanted = []
    for port in ports:
        totals = [run_sum(run, port) for run in (prediction.fast, prediction.slow)]
        wanted.append((fate_addrs(port), min(totals), max(totals)))
    assert items(prediction.expect.sums) == sorted(wanted)

    path = os.path.join(str(tmp_path), "guard.expect")
    fhref.write_expect(prediction.expect, path)
    assert items(fhref.read_expect(path).sums) == sorted(wanted)


def tx_reset_near_hand_off(tmp_path, offset_ns):
    """One copy sent on time, then a soft tx reset near the hand-off of a
    second copy held for its window on an idle port."""
    bench = Bench(str(tmp_path), ports=simple_ports(1))
    sent = Message(seq=0, sections=[Section(1, 0, 4)])
    t, _ = bench.place(sent, 1000)
    bench.send(t, sent.frame())
    held = Message(seq=1, sections=[Section(2, 0, 4)])
    t, air = bench.place(held, 3500, afn=bench.base_afn + 2)
    bench.send(t, held.frame())
    opening, _ = bench.window_ns(air, 0, 0)

    path = os.path.join(str(tmp_path), "reset.stream")
    with open(path, "w") as handle:
        handle.write(bench.text(opening + 200_000.0))
    stream = fhref.read_stream(path)
    stream.items.append(Item("reset", opening + offset_ns, domain="tx"))
    stream.items.sort(key=lambda item: item.t)
    return stream


def test_tx_reset_sum_spans_the_runs(tmp_path):
    # The reset applies 0.1 us after the request in the fast run and 0.5 us in
    # the slow one. Requested 0.3 us before the window opens, the fast run
    # flushes the held copy from its queue and the slow run hands it to the
    # port FIFO, where it is discarded uncounted.
    prediction = fhref.run_model(tx_reset_near_hand_off(tmp_path, -300.0))
    counters = prediction.expect.counters
    assert counters[rm.tx_counter_addr(0, "tx_frames")] == (1, 1)
    assert counters[rm.tx_counter_addr(0, "tx_flushed")] == (0, 1)
    assert (run_sum(prediction.fast, 0), run_sum(prediction.slow, 0)) == (2, 1)
    assert items(prediction.expect.sums) == [(fate_addrs(0), 1, 2)]


@pytest.mark.parametrize("offset_ns", [-5000.0, 2000.0])
def test_tx_reset_away_from_the_hand_off_has_no_sum(tmp_path, offset_ns):
    prediction = fhref.run_model(tx_reset_near_hand_off(tmp_path, offset_ns))
    assert ranged_ports(prediction.expect.counters) == []
    assert prediction.expect.sums == []


def test_resume_outcomes_widen_the_sum(tmp_path):
    stream = fhref.read_stream(os.path.join(REPO, "tests", "cases", "du_resume_between.stream"))
    expect, predictions = gs.predict_resume("du_resume_between", stream)
    ports = ranged_ports(expect.counters)
    assert ports
    wanted = []
    for port in ports:
        totals = [run_sum(run, port) for prediction in predictions
                  for run in (prediction.fast, prediction.slow)]
        assert min(totals) < max(totals)
        wanted.append((fate_addrs(port), min(totals), max(totals)))
    assert items(expect.sums) == sorted(wanted)


def test_committed_expect_files_carry_sums():
    paths = sorted(glob.glob(os.path.join(REPO, "tests", "cases", "*.expect")))
    assert paths
    carrying = 0
    for path in paths:
        expect = fhref.read_expect(path)
        name = os.path.basename(path)
        by_addrs = {tuple(addrs): (low, high) for addrs, low, high in expect.sums}
        assert len(by_addrs) == len(expect.sums), name
        ports = ranged_ports(expect.counters)
        assert sorted(by_addrs) == sorted(fate_addrs(port) for port in ports), name
        for addrs, (low, high) in by_addrs.items():
            assert sum(expect.counters[addr][0] for addr in addrs) <= low <= high, name
            assert high <= sum(expect.counters[addr][1] for addr in addrs), name
        carrying += bool(ports)
    assert carrying >= 2
