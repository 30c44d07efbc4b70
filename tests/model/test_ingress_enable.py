# =============================================================================
# test_ingress_enable.py : INGRESS_EN written during traffic
# =============================================================================

import pytest

import fhref
from conftest import (CONTROL, HORIZON, INGRESS_ENABLE, Bench, Message, Section, assert_cut_alone,
                      simple_ports)

EARLY = 3500          # window opens 500 units after the application header
ON_TIME = 1000        # window already open when the header arrives


class WriteBench(Bench):
    """Bench whose stream also carries register writes in traffic."""

    def __init__(self, tmp_path, **options):
        super().__init__(tmp_path, **options)
        self.writes = []

    def write(self, t, value, address=CONTROL):
        self.writes.append((t, address, value))

    def text(self, end):
        lines = super().text(end).splitlines()
        for t, address, value in sorted(self.writes):
            at = next(i for i, line in enumerate(lines)
                      if line.split()[0] in ("pps", "frame", "rxerr", "end")
                      and float(line.split()[1]) > t)
            lines.insert(at, f"write {t:.1f} {address:04x} {value:08x}")
        return "\n".join(lines) + "\n"


@pytest.fixture
def write_bench(tmp_path):
    return WriteBench(str(tmp_path), ports=simple_ports())


def uplane(seq, prbs=4):
    return Message(plane="U", eaxc=0x1001, seq=seq, sections=[Section(1, 0, prbs)])


def frame_end(t, frame):
    return t + (8 + len(frame)) * 8


def send(bench, message, delta, subframe, bad_fcs=False):
    t, _ = bench.place(message, delta, subframe=subframe)
    frame = message.frame(bad_fcs=bad_fcs)
    bench.send(t, frame)
    return t, frame


# =============================================================================
# Frames that start while ingress is closed
# =============================================================================

def test_frame_while_closed_dropped_whole(write_bench):
    sent = [send(write_bench, uplane(seq), EARLY, subframe) for seq, subframe in
            ((4, 0), (5, 2), (6, 4))]
    write_bench.write(frame_end(*sent[0]) + 20_000.0, 0)
    write_bench.write(frame_end(*sent[1]) + 20_000.0, INGRESS_ENABLE)
    result = write_bench.run()

    assert result.rx("rx_frames") == 3
    assert result.rx("rx_bytes") == sum(len(frame) for _, frame in sent)
    assert result.rx("rx_closed") == 1
    assert result.rx("rx_uplane") == 2
    assert result.rx("rx_sections") == 2
    assert result.rx("rx_seq_gap") == 1
    assert result.eaxc(0, "messages") == 2
    assert len(result.copies) == 6
    assert {copy.data[20] for copy in result.copies} == {0, 1}
    for port in range(3):
        assert result.tx(port, "tx_frames") == 2


def test_set_inside_a_closed_frame_leaves_it_dropped(write_bench):
    write_bench.ingress = False
    t, frame = send(write_bench, uplane(4, prbs=50), EARLY, 0)
    write_bench.write(t + 6000.0, INGRESS_ENABLE)
    later = send(write_bench, uplane(5), EARLY, 2)
    result = write_bench.run()

    assert later[0] > t + 30_000.0
    assert result.rx("rx_closed") == 1
    assert result.rx("rx_uplane") == 1
    assert len(result.copies) == 3


# =============================================================================
# Frame still arriving when ingress closes
# =============================================================================

@pytest.mark.parametrize("bad_fcs", [False, True])
def test_cut_frame_queued_early(write_bench, bad_fcs):
    t, frame = send(write_bench, uplane(4, prbs=50), EARLY, 0, bad_fcs=bad_fcs)
    write_bench.write(t + 6000.0, 0)
    result = write_bench.run()

    assert_cut_alone(result, frame)

    # The header reached the builder first, so the message was accepted and
    # its copies, still queued at the end of the frame, are dropped as bad.
    assert result.eaxc(0, "messages") == 1
    assert result.copies == []
    for port in range(3):
        assert result.tx(port, "tx_bad_frame") == 1
        assert result.tx(port, "tx_frames") == 0


def test_cut_frame_on_the_wire_inverted(write_bench):
    t, frame = send(write_bench, uplane(4, prbs=50), ON_TIME, 0)
    write_bench.write(t + 6000.0, 0)
    result = write_bench.run()

    assert result.rx("rx_closed") == 1
    assert result.rx("rx_uplane") == 0
    assert [copy.fcs for copy in result.copies] == ["inverted"] * 3
    assert all(copy.marginal == 0 for copy in result.copies)
    for port in range(3):
        assert result.tx(port, "tx_inverted_fcs") == 1
        assert result.tx(port, "tx_underrun") == 0
        assert result.tx(port, "tx_bad_frame") == 0


def test_clear_after_frame_end_leaves_it_whole(write_bench):
    t, frame = send(write_bench, uplane(4, prbs=50), ON_TIME, 0)
    write_bench.write(frame_end(t, frame) + 1500.0, 0)
    result = write_bench.run()

    assert result.rx("rx_closed") == 0
    assert result.rx("rx_uplane") == 1
    assert [copy.fcs for copy in result.copies] == ["good"] * 3


# =============================================================================
# Outcomes the model cannot call
# =============================================================================

@pytest.mark.parametrize("value", [0, INGRESS_ENABLE])
@pytest.mark.parametrize("offset", [-1800.0, 0.0, 900.0])
def test_write_near_frame_start_refused(tmp_path, value, offset):
    bench = WriteBench(str(tmp_path), ports=simple_ports())
    bench.ingress = not value
    t, _ = send(bench, uplane(4), EARLY, 0)
    bench.write(t + offset, value)
    with pytest.raises(fhref.StreamError, match="starts too close to the INGRESS_EN write"):
        bench.run()


@pytest.mark.parametrize("offset", [-1500.0, 0.0, 900.0])
def test_clear_near_frame_end_refused(write_bench, offset):
    t, frame = send(write_bench, uplane(4, prbs=50), EARLY, 0)
    write_bench.write(frame_end(t, frame) + offset, 0)
    with pytest.raises(fhref.StreamError, match="ends too close to the INGRESS_EN write"):
        write_bench.run()


@pytest.mark.parametrize("address, value", [(HORIZON, 2000), (CONTROL, INGRESS_ENABLE | 2)])
def test_other_writes_refused(write_bench, address, value):
    t, frame = send(write_bench, uplane(4), EARLY, 0)
    write_bench.write(frame_end(t, frame) + 20_000.0, value, address=address)
    with pytest.raises(fhref.StreamError, match="only CONTROL without reset bits"):
        write_bench.run()


def test_write_item_kept_by_the_stream_files(write_bench, tmp_path):
    t, frame = send(write_bench, uplane(4), EARLY, 0)
    write_bench.write(frame_end(t, frame) + 20_000.0, 0)
    write_bench.run()
    stream = fhref.read_stream(str(tmp_path / "case.stream"))
    writes = [item for item in stream.items if item.kind == "write"]
    assert [(item.address, item.value) for item in writes] == [(CONTROL, 0)]

    copy_path = str(tmp_path / "copy.stream")
    fhref.write_stream(stream, copy_path)
    again = fhref.read_stream(copy_path)
    assert [(i.kind, i.t, i.address, i.value) for i in again.items] == \
        [(i.kind, i.t, i.address, i.value) for i in stream.items]
