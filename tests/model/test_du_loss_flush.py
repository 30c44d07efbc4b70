# =============================================================================
# test_du_loss_flush.py : DU-loss flush of waiting copies, STATUS reads
# =============================================================================

import os
import sys

import pytest

import fhref
from fhref import regmap as rm
from fhref.streamio import Capture, Item

from conftest import REPO, build

sys.path.insert(0, os.path.join(REPO, "tools"))

import gen_streams as gs  # noqa: E402

EMPTY = 1 << rm.STAT_STORE_EMPTY


def port_counter(prediction, port, name):
    low, high = prediction.expect.counters[rm.tx_counter_addr(port, name)]
    assert low == high
    return low


def losses(stream):
    return [item.t for item in stream.items if item.kind == "du_loss"]


def move_losses(offset_ns):
    def edit(stream):
        for item in stream.items:
            if item.kind == "du_loss":
                item.t += offset_ns
        stream.items.sort(key=lambda item: item.t)
    return edit


def add_status_reads(times):
    def edit(stream):
        reads = [Item("read", t, address=rm.REG_STATUS) for t in times(stream)]
        end = stream.items.pop()
        stream.items += reads
        stream.items.sort(key=lambda item: item.t)
        stream.items.append(end)
    return edit


def move_status_read(index, t_of):
    def edit(stream):
        reads = [item for item in stream.items if item.kind == "read"]
        reads[index].t = t_of(stream)
        stream.items.sort(key=lambda item: (item.kind == "end", item.t))
    return edit


# =============================================================================
# A copy waiting in its port FIFO
# =============================================================================

def test_copy_waiting_for_the_guard_is_flushed(tmp_path):
    stream = build(gs.du_loss_waiting_copy, tmp_path)
    prediction = fhref.run_model(stream)
    for run in (prediction.fast, prediction.slow):
        for loss in losses(stream):
            held = [c for c in run.copies.values() if c.open_t < loss < c.open_t + run.guard_sim]
            assert len(held) == rm.NUM_PORTS
            assert all(c.t_handoff <= loss and c.fate == "tx_flushed" for c in held)
    for port in range(rm.NUM_PORTS):
        assert port_counter(prediction, port, "tx_flushed") == 3
        assert port_counter(prediction, port, "tx_frames") == 1
        assert port_counter(prediction, port, "tx_bad_frame") == 0
    assert not prediction.marginal and not prediction.ranges


def test_copy_started_before_the_loss_is_declared_is_sent(tmp_path):
    # 4 us later the copies start before the flush in either run
    prediction = fhref.run_model(build(gs.du_loss_waiting_copy, tmp_path, move_losses(4000.0)))
    for port in range(rm.NUM_PORTS):
        assert port_counter(prediction, port, "tx_flushed") == 0
        assert port_counter(prediction, port, "tx_frames") == 4
    assert not prediction.marginal


# =============================================================================
# A soft du_rx reset
# =============================================================================

def test_copies_behind_the_wire_are_flushed_at_a_du_reset(tmp_path):
    stream = build(gs.reset_du_waiting_copy, tmp_path)
    prediction = fhref.run_model(stream)
    resets = [item.t for item in stream.items if item.kind == "reset"]
    for run in (prediction.fast, prediction.slow):
        for t_reset in resets:
            on_wire = [c for c in run.copies.values()
                       if c.fate == "sent" and c.t_start < t_reset < c.t_start + c.dur]
            behind = [c for c in run.copies.values() if c.t_handoff is not None
                      and c.t_handoff <= t_reset and (c.t_start is None or c.t_start > t_reset)]
            assert sorted(c.port for c in on_wire) == list(range(rm.NUM_PORTS))
            assert {c.port for c in behind} == set(range(rm.NUM_PORTS))
            assert any(not c.whole for c in behind)
            assert all(c.fate == "tx_flushed" for c in behind)
    for port in range(rm.NUM_PORTS):
        # two held rounds of a long copy, a whole copy and two pieces, the
        # copy of the frame cut by the second reset, and three copies after each
        assert port_counter(prediction, port, "tx_flushed") == 7
        assert port_counter(prediction, port, "tx_frames") == 8
        assert port_counter(prediction, port, "tx_inverted_fcs") == 0
    assert not prediction.marginal and not prediction.ranges


# =============================================================================
# Copies met in their hand-over to the read engines
# =============================================================================

def handover_capture(stream, expect):
    """A capture that meets every prediction, each port's copies 2 us apart."""
    guard = gs.HANDOFF_GUARD_NS
    capture = Capture(reads={addr: low for addr, (low, _) in expect.counters.items()})
    capture.reads.update({addr: value for addr, _, value in expect.registers})
    for port in range(rm.NUM_PORTS):
        for number, line in enumerate(c for c in expect.copies if c.port == port):
            assert line.wire_range is None and "x" not in line.pattern
            capture.copies.append((port, line.open_ns + guard + 2000.0 * (number + 1),
                                   bytes.fromhex(line.pattern)))
    return capture


def test_every_copy_met_by_a_loss_is_flushed(tmp_path):
    stream = build(gs.du_loss_handover_sweep, tmp_path)
    prediction = fhref.run_model(stream)
    made = sum(gs.HANDOFF_COPIES[kind] for kind in gs.HANDOFF_CHAINS[0])
    for port in range(rm.NUM_PORTS):
        assert port_counter(prediction, port, "tx_flushed") == made * len(gs.HANDOFF_LEADS_NS)
        assert port_counter(prediction, port, "tx_frames") == made
    assert not prediction.marginal and not prediction.ranges
    gs.review_handover_sweep("du_loss_handover_sweep", stream, prediction)


def test_flush_count_one_low_fails_the_check(tmp_path):
    stream = build(gs.du_loss_handover_sweep, tmp_path)
    expect = fhref.run_model(stream).expect
    capture = handover_capture(stream, expect)
    result = fhref.check(stream, expect, capture)
    assert result.failed == 0 and result.passed > 0
    capture.reads[rm.tx_counter_addr(6, "tx_flushed")] -= 1
    result = fhref.check(stream, expect, capture)
    assert result.failed == 1 and "port6.tx_flushed" in result.messages[-1]


# =============================================================================
# STATUS reads in traffic
# =============================================================================

def test_store_empty_read_after_the_flush(tmp_path):
    stream = build(gs.du_loss_full_queues, tmp_path)
    prediction = fhref.run_model(stream)
    loss = losses(stream)[0]
    assert prediction.expect.bit_reads == [
        (loss - gs.FULL_CLEAR_BEFORE_NS, rm.REG_STATUS, EMPTY, 0),
        (loss + gs.FULL_EMPTY_AFTER_NS, rm.REG_STATUS, EMPTY, EMPTY)]
    assert prediction.expect.reads == []


@pytest.mark.parametrize("after_loss_ns", [1000.0, 20_000.0, 32_590.0])
def test_store_empty_refused_while_the_flush_may_run(tmp_path, after_loss_ns):
    # from the earliest detection, 1.5 us, to 32.6 us with the STATUS lag
    edit = move_status_read(1, lambda stream: losses(stream)[0] + after_loss_ns)
    with pytest.raises(fhref.StreamError, match="flush may still be under way"):
        fhref.run_model(build(gs.du_loss_full_queues, tmp_path, edit))


def test_store_empty_follows_the_store(tmp_path):
    # Between arrival and opening the frame is stored, and between the phases
    # the store is empty
    def times(stream):
        loss = losses(stream)[0]
        return [loss - 5000.0, loss + 60_000.0]
    stream = build(gs.du_loss_waiting_copy, tmp_path, add_status_reads(times))
    prediction = fhref.run_model(stream)
    assert [value for _, _, _, value in prediction.expect.bit_reads] == [0, EMPTY]


def test_store_empty_refused_at_a_frame_start(tmp_path):
    def times(stream):
        first = next(item for item in stream.items if item.kind == "frame")
        return [first.t]
    with pytest.raises(fhref.StreamError, match="fills or empties too close"):
        fhref.run_model(build(gs.du_loss_waiting_copy, tmp_path, add_status_reads(times)))


def test_store_empty_refused_near_a_reset(tmp_path):
    def edit(stream):
        loss = losses(stream)[0]
        add_status_reads(lambda stream: [loss + 60_000.0])(stream)
        stream.items.insert(-1, Item("reset", loss + 20_000.0, domain="dp"))
        stream.items.sort(key=lambda item: (item.kind == "end", item.t))
    with pytest.raises(fhref.StreamError, match="reset or a flush"):
        fhref.run_model(build(gs.du_loss_waiting_copy, tmp_path, edit))


def test_store_empty_refused_at_the_end(tmp_path):
    edit = add_status_reads(lambda stream: [stream.items[-1].t - 500.0])
    with pytest.raises(fhref.StreamError, match="end item"):
        fhref.run_model(build(gs.du_loss_waiting_copy, tmp_path, edit))


def test_masked_read_round_trip(tmp_path):
    stream = build(gs.du_loss_full_queues, tmp_path)
    prediction = fhref.run_model(stream)
    path = os.path.join(str(tmp_path), "case.expect")
    fhref.write_expect(prediction.expect, path)
    assert fhref.read_expect(path).bit_reads == prediction.expect.bit_reads
    with open(path) as handle:
        assert sum(line.startswith("read_bits ") for line in handle) == 2


def test_checker_compares_masked_reads(tmp_path):
    stream = build(gs.du_loss_full_queues, tmp_path)
    prediction = fhref.run_model(stream)
    expect = prediction.expect
    (t_clear, addr, _, _), (t_set, _, _, _) = expect.bit_reads
    capture = Capture(reads={a: lo for a, (lo, _) in expect.counters.items()})
    capture.reads[rm.REG_STATUS] = expect.registers[0][2]

    def checked(clear_value, set_value):
        capture.timed_reads = [(t, addr, v) for t, v in ((t_clear, clear_value), (t_set, set_value))
                               if v is not None]
        return fhref.check(stream, expect, capture)

    # bits outside the mask are free, STORE_EMPTY is not
    good = checked(0x0000_0017, 0x0000_0093)
    late = checked(0x0000_0017, 0x0000_0013)
    early = checked(0x0000_0097, 0x0000_0093)
    missing = checked(0x0000_0017, None)
    assert good.failed == 0 and good.passed > 0
    assert late.failed == 1 and "predicted 00000080 under mask 00000080" in late.messages[0]
    assert early.failed == 1
    assert missing.failed == 1 and "not captured" in missing.messages[0]
