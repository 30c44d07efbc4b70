# =============================================================================
# test_dp_reset.py : receive counters around a dp reset
# =============================================================================

import pytest

import fhref
from conftest import Bench, Message, Section, assert_cut_alone, simple_ports

EARLY = 3500          # window opens 500 units after the application header
LATER = 3             # subframe of a frame well clear of the reopening of ingress


class ResetBench(Bench):
    """Bench whose stream also carries soft reset items."""

    def __init__(self, tmp_path, **options):
        super().__init__(tmp_path, **options)
        self.resets = []

    def reset(self, domain, t):
        self.resets.append((domain, t))

    def text(self, end):
        lines = super().text(end).splitlines()
        for domain, t in self.resets:
            at = next(i for i, line in enumerate(lines)
                      if line.split()[0] in ("pps", "frame", "rxerr", "end")
                      and float(line.split()[1]) > t)
            lines.insert(at, f"reset {domain} {t:.1f}")
        return "\n".join(lines) + "\n"


@pytest.fixture
def reset_bench(tmp_path):
    return ResetBench(str(tmp_path), ports=simple_ports())


def long_uplane(seq, eaxc=0x1001):
    # 50 PRBs of 28 bytes, so the frame is on the pins for about 11.6 us
    return Message(plane="U", eaxc=eaxc, seq=seq, sections=[Section(1, 0, 50)])


def frame_end(t, frame):
    return t + (8 + len(frame)) * 8


def receive_totals(result):
    dispositions = ("rx_closed", "rx_overflow", "rx_cplane", "rx_uplane", "rx_not_ecpri",
                    "rx_unsupported", "rx_fragment")
    return sum(result.rx(name) for name in dispositions)


# =============================================================================
# Frame cut by the reset
# =============================================================================

@pytest.mark.parametrize("bad_fcs", [False, True])
def test_cut_frame_counted_closed(reset_bench, bad_fcs):
    message = long_uplane(4)
    t, _ = reset_bench.place(message, EARLY)
    frame = message.frame(bad_fcs=bad_fcs)
    reset_bench.send(t, frame)
    reset_bench.reset("dp", t + 6000.0)
    result = reset_bench.run()

    assert_cut_alone(result, frame)

    # The header reached the builder before the reset, so dp counted the
    # message, and its queued copies were lost uncounted.
    assert result.eaxc(0, "messages") == 1
    assert result.copies == []
    for port in range(3):
        assert all(value == 0 for value in result.tx_all(port).values())


def test_frame_before_reset_counted_by_its_headers(reset_bench):
    message = long_uplane(4)
    t, _ = reset_bench.place(message, EARLY)
    frame = message.frame()
    reset_bench.send(t, frame)
    reset_bench.reset("dp", frame_end(t, frame) + 3000.0)
    result = reset_bench.run()

    assert result.rx("rx_closed") == 0
    assert result.rx("rx_uplane") == 1
    assert result.rx("rx_sections") == 1


def test_every_frame_counted_once_around_reset(reset_bench):
    sent = []
    for number, subframe in enumerate((0, LATER)):
        message = long_uplane(4 + number)
        t, _ = reset_bench.place(message, EARLY, subframe=subframe)
        frame = message.frame()
        reset_bench.send(t, frame)
        sent.append((t, frame))
    t_reset = sent[0][0] + 6000.0
    assert sent[1][0] > t_reset + 600_000.0
    reset_bench.reset("dp", t_reset)
    result = reset_bench.run()

    assert result.rx("rx_frames") == 2
    assert result.rx("rx_bytes") == sum(len(frame) for _, frame in sent)
    assert receive_totals(result) == 2
    assert result.rx("rx_closed") == 1
    assert result.rx("rx_uplane") == 1
    assert result.rx("rx_sections") == 1
    assert [copy.port for copy in result.copies] == [0, 1, 2]


@pytest.mark.parametrize("offset", [-600.0, 0.0, 600.0])
def test_reset_at_frame_end_refused(reset_bench, offset):
    message = long_uplane(4)
    t, _ = reset_bench.place(message, EARLY)
    frame = message.frame()
    reset_bench.send(t, frame)
    reset_bench.reset("dp", frame_end(t, frame) + offset)
    with pytest.raises(fhref.StreamError, match="dp reset"):
        reset_bench.run()
