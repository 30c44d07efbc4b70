# =============================================================================
# test_sequence.py : duplicates, sequence gaps and per-port renumbering
# =============================================================================

import pytest

from conftest import Bench, Message, Section, copy_bytes, simple_ports

EARLY = 3500


def uplane(seq, eaxc=0x1001, section_id=1, **fields):
    return Message(plane="U", eaxc=eaxc, seq=seq, sections=[Section(section_id, 0, 4)], **fields)


def cplane(seq, eaxc=0x1001, section_id=1, **fields):
    return Message(plane="C", eaxc=eaxc, seq=seq, sections=[Section(section_id, 0, 4)], **fields)


def send_all(bench, messages, delta=1000, bad_fcs=()):
    """One message per subframe, each delta units before its air time."""
    for number, message in enumerate(messages):
        afn = bench.base_afn + 1 + number // 10
        t, _ = bench.place(message, delta, afn=afn, subframe=number % 10)
        bench.send(t, message.frame(bad_fcs=number in bad_fcs))


def sequence_ids(result, port):
    return [copy.data[20] for copy in result.port_copies(port)]


# =============================================================================
# Duplicates
# =============================================================================

def test_duplicate_dropped(bench):
    messages = [uplane(5), uplane(5), uplane(6)]
    send_all(bench, messages)
    result = bench.run()
    assert result.rx("rx_duplicate") == 1
    assert result.rx("rx_seq_gap") == 0
    assert result.eaxc(0, "messages") == 2
    assert result.eaxc(0, "drops") == 1
    for port in range(3):
        assert [copy.data for copy in result.port_copies(port)] == [
            copy_bytes(messages[0], bench.ports[port], 0, 0),
            copy_bytes(messages[2], bench.ports[port], 0, 1)]


def test_duplicate_history_per_plane_and_index(bench):
    messages = [uplane(5), cplane(5), uplane(5, eaxc=0x1002), cplane(5, eaxc=0x1002)]
    send_all(bench, messages)
    result = bench.run()
    assert result.rx("rx_duplicate") == 0
    assert result.rx("rx_seq_gap") == 0
    assert [result.eaxc(index, "messages") for index in range(3)] == [2, 2, 0]
    for port in range(3):
        assert len(result.port_copies(port)) == 4


@pytest.mark.parametrize("fault", ["fcs", "malformed", "truncated"])
def test_bad_frame_does_not_update_last_sequence_id(bench, fault):
    # A bit error turns ID 4 into 5 in a frame that then ends bad, and the next
    # good message really carries 5
    good_before = uplane(4)
    corrupted = uplane(5)
    if fault == "malformed":
        corrupted.sections[0].num_prb = 0
    elif fault == "truncated":
        corrupted.payload_size = 4 + 4 + 6 + 112 + 28
    good_after = uplane(5)
    messages = [good_before, corrupted, good_after]
    send_all(bench, messages, delta=EARLY, bad_fcs=(1,) if fault == "fcs" else ())
    result = bench.run()
    assert result.rx("rx_duplicate") == 0
    assert result.rx("rx_seq_gap") == 0
    counter = {"fcs": "rx_fcs_error", "malformed": "rx_malformed",
               "truncated": "rx_truncated"}[fault]
    assert result.rx(counter) == 1
    for port in range(3):
        assert [copy.data for copy in result.port_copies(port)] == [
            copy_bytes(good_before, bench.ports[port], 0, 0),
            copy_bytes(good_after, bench.ports[port], 0, 1)]
        assert result.tx(port, "tx_bad_frame") == 1


def test_horizon_drop_does_not_update_last_sequence_id(bench):
    first, beyond, again = uplane(1), uplane(2), uplane(2)
    t, _ = bench.place(first, 1000, subframe=1)
    bench.send(t, first.frame())
    t, _ = bench.place(beyond, bench.horizon + 300, subframe=2)
    bench.send(t, beyond.frame())
    t, _ = bench.place(again, 1000, subframe=3)
    bench.send(t, again.frame())
    result = bench.run()
    assert result.rx("rx_horizon") == 1
    assert result.rx("rx_duplicate") == 0
    assert result.rx("rx_seq_gap") == 0
    assert result.eaxc(0, "drops") == 1
    assert sequence_ids(result, 0) == [0, 1]


# =============================================================================
# Gaps
# =============================================================================

def test_sequence_gaps_counted_and_accepted(bench):
    ids = [10, 11, 13, 14, 20, 21]
    send_all(bench, [uplane(seq) for seq in ids])
    result = bench.run()
    assert result.rx("rx_seq_gap") == 2
    assert result.rx("rx_duplicate") == 0
    assert sequence_ids(result, 0) == [0, 1, 2, 3, 4, 5]


def test_sequence_wrap_is_not_a_gap(bench):
    send_all(bench, [uplane(seq) for seq in (253, 254, 255, 0, 1)])
    result = bench.run()
    assert result.rx("rx_seq_gap") == 0
    assert len(result.port_copies(0)) == 5


def test_gaps_kept_per_index_and_plane(bench):
    messages = [uplane(1), cplane(7), uplane(2), uplane(9, eaxc=0x1002), cplane(8),
                uplane(10, eaxc=0x1002), uplane(4)]
    send_all(bench, messages)
    result = bench.run()
    assert result.rx("rx_seq_gap") == 1        # U-plane of index 0 jumps 2 to 4


# =============================================================================
# Renumbering per port, egress eAxC and plane
# =============================================================================

def test_only_taken_copies_take_ids(tmp_path):
    ports = simple_ports(2)
    ports[1].filters = {0: (1, 1, 0, 10, 0, 1023)}
    bench = Bench(str(tmp_path), ports=ports)
    messages = [uplane(100, section_id=1), uplane(101, section_id=50), uplane(102, section_id=2)]
    send_all(bench, messages)
    result = bench.run()
    assert sequence_ids(result, 0) == [0, 1, 2]
    assert sequence_ids(result, 1) == [0, 1]
    assert result.tx(1, "msg_empty") == 1
    assert [copy.data for copy in result.port_copies(1)] == [
        copy_bytes(messages[0], ports[1], 0, 0), copy_bytes(messages[2], ports[1], 0, 1)]


def test_counters_per_plane_and_egress_eaxc(bench):
    messages = [cplane(1), uplane(1), cplane(2, direction=0), uplane(2),
                uplane(1, eaxc=0x1002), cplane(3), uplane(2, eaxc=0x1002)]
    send_all(bench, messages)
    result = bench.run()
    for port in range(3):
        copies = result.port_copies(port)
        egress = [int.from_bytes(copy.data[18:20], "big") for copy in copies]
        base = 0x8000 + 0x100 * port
        assert egress == [base, base, base, base, base + 1, base, base + 1]
        assert sequence_ids(result, port) == [0, 0, 1, 1, 0, 2, 1]


def test_late_copy_takes_no_id(bench):
    early = uplane(1)
    late = Message(plane="U", eaxc=0x1001, seq=2, sections=[Section(1, 0, 34, comp_hdr=0x91)])
    after = uplane(3)
    t, _ = bench.place(early, 1000, subframe=1)
    bench.send(t, early.frame())
    t, _ = bench.place(late, 200 + 94, subframe=2)
    bench.send(t, late.frame())
    t, _ = bench.place(after, 1000, subframe=3)
    bench.send(t, after.frame())
    result = bench.run()
    for port in range(3):
        assert result.tx(port, "tx_late") == 1
        assert sequence_ids(result, port) == [0, 1]


def test_dropped_bad_frame_takes_no_id(bench):
    first, bad, last = uplane(1), uplane(2), uplane(3)
    send_all(bench, [first, bad, last], delta=EARLY, bad_fcs=(1,))
    result = bench.run()
    for port in range(3):
        assert result.tx(port, "tx_bad_frame") == 1
        assert sequence_ids(result, port) == [0, 1]


def test_remap_per_port(tmp_path):
    ports = simple_ports(3)
    ports[0].remap[0] = 0x4321
    ports[1].remap[0] = 0x0007
    ports[2].remap[0] = 0xFFFF
    bench = Bench(str(tmp_path), ports=ports)
    message = uplane(9)
    send_all(bench, [message])
    result = bench.run()
    assert [result.port_copies(port)[0].data[18:20] for port in range(3)] == \
        [b"\x43\x21", b"\x00\x07", b"\xff\xff"]
    for port in range(3):
        assert result.port_copies(port)[0].data == copy_bytes(message, ports[port], 0, 0)
