# =============================================================================
# test_port_writes.py : ENABLE, DA, SA and VLAN written during traffic
# =============================================================================

import os

import pytest

import fhref
from fhref.frames import fcs_bytes
from fhref.model import ADDRESS_MARGIN_NS, ADDRESS_SLACK_NS
from conftest import (PORT_BASE, PORT_STRIDE, PR_DA_HI, PR_DA_LO, PR_ENABLE, PR_SA_LO, PR_VLAN,
                      PR_WIN, Bench, Message, Section, simple_ports)

EARLY = 3500          # window opens 500 units after the application header
GUARD_NS = 256
DA_LO_OLD = 0x9D49D5DB
DA_LO_NEW = 0xF7C2671B


class PortWriteBench(Bench):
    """Bench whose stream also writes port registers in traffic."""

    def __init__(self, tmp_path, **options):
        super().__init__(tmp_path, **options)
        self.writes = []

    def write(self, t, port, offset, value):
        self.writes.append((t, PORT_BASE + port * PORT_STRIDE + offset, value))

    def text(self, end):
        lines = super().text(end).splitlines()
        for t, address, value in sorted(self.writes):
            at = next(i for i, line in enumerate(lines)
                      if line.split()[0] in ("pps", "frame", "rxerr", "end")
                      and float(line.split()[1]) > t)
            lines.insert(at, f"write {t:.1f} {address:04x} {value:08x}")
        return "\n".join(lines) + "\n"

    def predict(self, end=None):
        """Stream, prediction and the expect file read back."""
        if end is None:
            end = max([event[1] for event in self.items] + self.pps) + 1_000_000.0
        stream_path = os.path.join(self.tmp_path, "case.stream")
        expect_path = os.path.join(self.tmp_path, "case.expect")
        with open(stream_path, "w") as handle:
            handle.write(self.text(end))
        stream = fhref.read_stream(stream_path)
        prediction = fhref.run_model(stream)
        fhref.write_expect(prediction.expect, expect_path, ["model unit test"])
        return stream, prediction, fhref.read_expect(expect_path)


@pytest.fixture
def port_bench(tmp_path):
    ports = simple_ports()
    for port in ports.values():
        port.da = 0x0200 << 32 | DA_LO_OLD
    return PortWriteBench(str(tmp_path), ports=ports)


def uplane(seq, vlan=None):
    return Message(plane="U", eaxc=0x1001, seq=seq, sections=[Section(1, 0, 4)], vlan=vlan)


def send(bench, message, subframe, delta=EARLY):
    """Send a message. Returns its arrival and its window opening."""
    t, air = bench.place(message, delta, subframe=subframe)
    bench.send(t, message.frame())
    return t, bench.window_ns(air, 0, 2)[0]


def header_end(t, message):
    """Arrival of the application header's last byte."""
    return t + (8 + message.app_offset + 4) * 8


def copies_of(expect, port):
    return [copy for copy in expect.copies if copy.port == port]


def da_lo(pattern):
    return pattern[4:12]


# =============================================================================
# ENABLE
# =============================================================================

def test_clear_keeps_queued_copies(port_bench):
    first = send(port_bench, uplane(1), 0, delta=3600)
    second = send(port_bench, uplane(2), 0, delta=3500)
    port_bench.write(second[0] + 10_000.0, 1, PR_ENABLE, 0)
    third = send(port_bench, uplane(3), 0, delta=3000)
    assert second[0] + 10_000.0 < first[1] == second[1]
    assert third[0] > second[0] + 20_000.0
    _, prediction, expect = port_bench.predict()

    assert [len(copies_of(expect, port)) for port in range(3)] == [3, 2, 3]
    assert prediction.expect.counters[PORT_BASE + PORT_STRIDE + 0x40 + 2] == (0, 0)   # tx_late
    assert all(copy.fate == "sent" for copy in prediction.slow.copies.values())


def test_set_takes_later_messages_only(port_bench):
    port_bench.ports[1].enable = 0
    first = send(port_bench, uplane(1), 0)
    port_bench.write(first[0] + 10_000.0, 1, PR_ENABLE, 1)
    send(port_bench, uplane(2), 2)
    _, _, expect = port_bench.predict()

    assert [len(copies_of(expect, port)) for port in range(3)] == [2, 1, 2]
    assert copies_of(expect, 1)[0].open_ns > first[1]


# The header step follows the last header byte by 0.1 us (fast) to 1.5 us (slow)
@pytest.mark.parametrize("offset", [-800.0, 0.0, 1400.0, 2400.0])
def test_enable_write_near_a_header_refused(port_bench, offset):
    message = uplane(1)
    t, _ = send(port_bench, message, 0)
    port_bench.write(header_end(t, message) + offset, 1, PR_ENABLE, 0)
    with pytest.raises(fhref.StreamError, match="ENABLE write of port 1"):
        port_bench.predict()


@pytest.mark.parametrize("offset", [-1000.0, 2600.0])
def test_enable_write_clear_of_a_header_taken(port_bench, offset):
    message = uplane(1)
    t, _ = send(port_bench, message, 0)
    port_bench.write(header_end(t, message) + offset, 1, PR_ENABLE, 0)
    _, _, expect = port_bench.predict()
    assert len(copies_of(expect, 1)) == (0 if offset < 0 else 1)


def test_enable_of_a_port_without_legal_windows_refused(port_bench):
    port_bench.ports[1].enable = 0
    port_bench.ports[1].windows = ((200, 3000), (3000, 200), (3000, 200))
    t, _ = send(port_bench, uplane(1), 0)
    port_bench.write(t + 10_000.0, 1, PR_ENABLE, 1)
    with pytest.raises(fhref.StreamError, match="window opens after it closes"):
        port_bench.predict()


def test_window_write_still_refused(port_bench):
    t, _ = send(port_bench, uplane(1), 0)
    port_bench.write(t + 10_000.0, 1, PR_WIN, 3000)
    with pytest.raises(fhref.StreamError, match="only CONTROL without reset bits"):
        port_bench.predict()


# =============================================================================
# DA, SA and VLAN in the model
# =============================================================================

@pytest.mark.parametrize("offset, expected", [(-5000.0, DA_LO_NEW), (8000.0, DA_LO_OLD)])
def test_address_write_clear_of_the_launch(port_bench, offset, expected):
    _, opening = send(port_bench, uplane(1), 0)
    port_bench.write(opening + offset, 0, PR_DA_LO, DA_LO_NEW)
    _, prediction, expect = port_bench.predict()

    written, other = copies_of(expect, 0)[0], copies_of(expect, 1)[0]
    assert da_lo(written.pattern) == "%08x" % expected
    assert "x" not in written.pattern
    assert da_lo(other.pattern) == "%08x" % DA_LO_OLD
    starts = [run.copies[(0, 0, 0)].t_start for run in (prediction.fast, prediction.slow)]
    assert all(abs(start - opening - offset) > ADDRESS_MARGIN_NS + ADDRESS_SLACK_NS for start in starts)


def test_address_write_near_the_launch_unsettled(port_bench):
    _, opening = send(port_bench, uplane(1), 0)
    port_bench.write(opening + 800.0, 0, PR_DA_LO, DA_LO_NEW)
    _, _, expect = port_bench.predict()

    written = copies_of(expect, 0)[0].pattern
    assert written[:4] == "0200" and da_lo(written) == "x" * 8
    assert written[12:24] == "%012x" % 0x02005E200000
    assert written.endswith("x" * 8)
    assert written[24:-8].count("x") == 0
    assert "x" not in copies_of(expect, 1)[0].pattern


def test_vlan_write_keeps_pcp_and_dei(port_bench):
    message = uplane(1, vlan=0xB064)
    t, air = port_bench.place(message, EARLY, subframe=0)
    port_bench.send(t, message.frame())
    opening = port_bench.window_ns(air, 0, 2)[0]
    port_bench.write(opening + 500.0, 0, PR_VLAN, 0x5A3)
    _, _, expect = port_bench.predict()

    pattern = copies_of(expect, 0)[0].pattern
    assert pattern[24:28] == "8100"
    assert pattern[28:32] == "bxxx"
    line = copies_of(expect, 0)[0]
    frame = bytearray.fromhex(pattern[:28].replace("x", "0") + "b5a3" + pattern[32:-8].replace("x", "0"))
    assert 14 not in line.mismatches(frame + bytes(4), None)
    frame[14] = 0xC5
    assert 14 in line.mismatches(frame + bytes(4), None)


def test_sa_write_leaves_da_settled(port_bench):
    _, opening = send(port_bench, uplane(1), 0)
    port_bench.write(opening + 300.0, 0, PR_SA_LO, 0x12345678)
    _, _, expect = port_bench.predict()
    pattern = copies_of(expect, 0)[0].pattern
    assert pattern[:12] == "0200%08x" % DA_LO_OLD
    assert pattern[16:24] == "x" * 8


def test_padded_pattern_with_unsettled_digits_read(tmp_path):
    path = os.path.join(str(tmp_path), "digits.expect")
    pattern = "02005e10" + "xxxxxxxx" + "00" * 60
    with open(path, "w") as handle:
        handle.write("padded 0 0 1.0 2.0 good 0 68 70 %s\n" % pattern)
    assert fhref.read_expect(path).copies[0].pattern == pattern


# =============================================================================
# Checker
# =============================================================================

def near_write_case(port_bench, offset=800.0):
    """One copy at port 0 with DA_LO written near its launch."""
    _, opening = send(port_bench, uplane(1), 0)
    port_bench.write(opening + offset, 0, PR_DA_LO, DA_LO_NEW)
    return port_bench.predict()


def capture_with(prediction, expect, da_lo_value, t_shift=0.0):
    """Capture of every predicted copy, port 0's DA_LO replaced."""
    capture = fhref.Capture()
    for copy in prediction.slow.sent:
        body = bytearray(copy.data)
        body[copy.seq_offset] = copy.seq
        if copy.port == 0:
            body[2:6] = da_lo_value.to_bytes(4, "big")
        t = copy.t_start + (t_shift if copy.port == 0 else 0.0)
        capture.copies.append((copy.port, t, bytes(body) + fcs_bytes(bytes(body))))
    capture.reads = {addr: lo for addr, (lo, _) in expect.counters.items()}
    capture.reads.update({addr: value for addr, _, value in expect.registers})
    return capture


def failures(stream, expect, capture):
    result = fhref.check(stream, expect, capture)
    return result, [m for m in result.messages if m.startswith("FAIL")]


@pytest.mark.parametrize("value", [DA_LO_OLD, DA_LO_NEW])
def test_checker_takes_either_value_near_the_write(port_bench, value):
    stream, prediction, expect = near_write_case(port_bench)
    result, faults = failures(stream, expect, capture_with(prediction, expect, value))
    assert faults == []
    assert result.ok


@pytest.mark.parametrize("value", [0x9D49671B, 0xF7C2D5DB, 0x9D4967DB])
def test_checker_refuses_a_torn_value(port_bench, value):
    stream, prediction, expect = near_write_case(port_bench)
    _, faults = failures(stream, expect, capture_with(prediction, expect, value))
    assert any("DA_LO %x where" % value in fault for fault in faults), faults


def test_checker_follows_the_captured_start(port_bench):
    """The margin runs from the captured first preamble bit, not the model's."""
    stream, prediction, expect = near_write_case(port_bench, offset=800.0)
    start = prediction.slow.copies[(0, 0, 0)].t_start
    write = next(item.t for item in stream.items if item.kind == "write")

    # more than the margin after the write, the old value is wrong
    shift = write + ADDRESS_MARGIN_NS + 1.0 - start
    _, faults = failures(stream, expect, capture_with(prediction, expect, DA_LO_OLD, shift))
    assert any("DA_LO %x where %x was due" % (DA_LO_OLD, DA_LO_NEW) in f for f in faults), faults

    # inside the margin either value passes
    shift = write + ADDRESS_MARGIN_NS - 1.0 - start
    for value in (DA_LO_OLD, DA_LO_NEW):
        _, faults = failures(stream, expect, capture_with(prediction, expect, value, shift))
        assert not any("was due" in f for f in faults), faults

    # more than the margin before it, the new value is wrong
    shift = write - ADDRESS_MARGIN_NS - 1.0 - start
    _, faults = failures(stream, expect, capture_with(prediction, expect, DA_LO_NEW, shift))
    assert any("DA_LO %x where %x was due" % (DA_LO_NEW, DA_LO_OLD) in f for f in faults), faults


def test_checker_leaves_ports_without_writes_to_the_pattern(port_bench):
    stream, prediction, expect = near_write_case(port_bench)
    result, _ = failures(stream, expect, capture_with(prediction, expect, DA_LO_OLD))
    copies = len(prediction.slow.sent)
    address_checks = 1
    counters = len(expect.counters) + len(expect.registers)
    assert result.passed == copies + address_checks + counters


def test_high_word_written_alone(port_bench):
    _, opening = send(port_bench, uplane(1), 0)
    port_bench.write(opening - 6000.0, 2, PR_DA_HI, 0xD126)
    _, _, expect = port_bench.predict()
    assert copies_of(expect, 2)[0].pattern[:12] == "d126%08x" % DA_LO_OLD
