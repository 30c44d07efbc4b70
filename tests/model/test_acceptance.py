# =============================================================================
# test_acceptance.py : header parsing and every drop reason
# =============================================================================

import pytest

from conftest import TX_NAMES, Bench, Message, Section, copy_bytes, fcs, simple_ports

EARLY = 3500          # window opens 500 units after the application header


def uplane(seq, **fields):
    fields.setdefault("eaxc", 0x1001)
    return Message(plane="U", seq=seq, sections=[Section(1, 0, 4)], **fields)


def cplane(seq, **fields):
    fields.setdefault("eaxc", 0x1001)
    return Message(plane="C", seq=seq, sections=[Section(1, 0, 4), Section(2, 4, 4)], **fields)


def with_section(message, **changes):
    for name, value in changes.items():
        setattr(message.sections[0], name, value)
    return message


# =============================================================================
# Good frames
# =============================================================================

@pytest.mark.parametrize("tagged", [False, True])
@pytest.mark.parametrize("plane", ["U", "C"])
def test_good_message_copied_to_every_port(bench, plane, tagged):
    message = uplane(7) if plane == "U" else cplane(7)
    if tagged:
        message.vlan = 0xA123        # PCP 5, DEI 0, VID 0x123
    t, air = bench.place(message, 1000)
    frame = message.frame()
    bench.send(t, frame)
    result = bench.run()

    tclass = 2 if plane == "U" else 0
    for port in range(3):
        copies = result.port_copies(port)
        assert len(copies) == 1
        copy = copies[0]
        assert copy.tclass == tclass
        assert copy.fcs == "good"
        assert copy.data == copy_bytes(message, bench.ports[port], 0, 0)
        if tagged:
            assert copy.data[12:16] == bytes([0x81, 0x00, 0xA0, 0x64 + port])
        else:
            assert copy.data[12:14] == b"\xae\xfe"
        assert result.tx(port, "tx_frames") == 1
        assert result.tx(port, "tx_bytes") == len(frame)
    for port in range(3, 10):
        assert result.port_copies(port) == []

    assert result.rx("rx_frames") == 1
    assert result.rx("rx_bytes") == len(frame)
    assert result.rx("rx_uplane" if plane == "U" else "rx_cplane") == 1
    assert result.rx("rx_cplane" if plane == "U" else "rx_uplane") == 0
    assert result.rx("rx_sections") == len(message.sections)
    assert result.eaxc(0, "messages") == 1
    assert result.eaxc(0, "sections") == len(message.sections)
    assert result.eaxc(0, "drops") == 0


def test_section_type_3_accepted(bench):
    message = Message(plane="C", section_type=3, direction=0, eaxc=0x1002, seq=1,
                      sections=[Section(5, 0, 20), Section(6, 20, 30, freq_offset=0x123456)])
    t, _ = bench.place(message, 1000)
    frame = message.frame()
    assert len(frame) == 64          # 58 bytes padded to 60
    bench.send(t, frame)
    result = bench.run()
    for port in range(3):
        copies = result.port_copies(port)
        assert [copy.tclass for copy in copies] == [1]
        assert copies[0].data == copy_bytes(message, bench.ports[port], 1, 0)
    assert result.rx("rx_cplane") == 1
    assert result.rx("rx_malformed") == 0


# =============================================================================
# Drop reasons
# =============================================================================
# stage "parser": dropped in du_rx before the builder, nothing counted as parsed
# stage "builder": parsed, then dropped by the builder
# stage "frame": accepted at the application header, frame ends bad

def oversize_message(seq):
    # 26 header bytes + 6 + 52 x 28 + 6 + 1 x 25 = 1519 bytes before the FCS
    return Message(plane="U", eaxc=0x1001, seq=seq,
                   sections=[Section(1, 0, 52, comp_hdr=0x91), Section(2, 52, 1, comp_hdr=0x81)])


def runt_message(seq):
    return Message(plane="C", eaxc=0x1001, seq=seq, sections=[Section(1, 0, 4)])


CASES = {
    "ethertype":          (lambda s: uplane(s, ethertype=0x0800), "rx_not_ecpri", "parser"),
    "revision":           (lambda s: uplane(s, revision=2), "rx_unsupported", "parser"),
    "concatenation":      (lambda s: uplane(s, concat=1), "rx_unsupported", "parser"),
    "message_type":       (lambda s: uplane(s, msg_type=1), "rx_unsupported", "parser"),
    "e_bit_clear":        (lambda s: uplane(s, e_bit=0), "rx_fragment", "parser"),
    "subsequence":        (lambda s: uplane(s, subseq=3), "rx_fragment", "parser"),
    "payload_version":    (lambda s: uplane(s, payload_version=2), "rx_unsupported", "parser"),
    "uplink_uplane":      (lambda s: uplane(s, direction=0), "rx_unsupported", "parser"),
    "section_type_5":     (lambda s: cplane(s, section_type=5), "rx_unsupported", "parser"),
    "subframe_10":        (lambda s: uplane(s), "rx_malformed", "parser"),
    "slot_1_at_mu_0":     (lambda s: uplane(s), "rx_malformed", "parser"),
    "symbol_14":          (lambda s: uplane(s), "rx_malformed", "parser"),
    "unknown_eaxc":       (lambda s: uplane(s, eaxc=0x2222), "rx_unknown_eaxc", "builder"),
    "horizon":            (lambda s: uplane(s), "rx_horizon", "builder"),
    "ef_set":             (lambda s: with_section(cplane(s), ef=1), "rx_malformed", "frame"),
    "num_prbu_zero":      (lambda s: with_section(uplane(s), num_prb=0), "rx_malformed", "frame"),
    "num_prbc_zero":      (lambda s: with_section(cplane(s), num_prb=0), "rx_malformed", "frame"),
    "comp_method_2":      (lambda s: with_section(uplane(s), comp_hdr=0x92, prb_bytes=112),
                           "rx_malformed", "frame"),
    "payload_short":      (lambda s: uplane(s, payload_size=4 + 4 + 6 + 112 - 28),
                           "rx_malformed", "frame"),
    "sections_count_3":   (lambda s: cplane(s, number_of_sections=3), "rx_malformed", "frame"),
    "sections_count_0":   (lambda s: cplane(s, number_of_sections=0), "rx_malformed", "frame"),
    "truncated":          (lambda s: uplane(s, payload_size=4 + 4 + 6 + 112 + 28),
                           "rx_truncated", "frame"),
    "bad_fcs":            (lambda s: uplane(s), "rx_fcs_error", "frame"),
    "rx_er":              (lambda s: uplane(s), "rx_fcs_error", "frame"),
    "runt":               (runt_message, "rx_runt", "frame"),
    # its payload size ends the message past byte 1,518, so the parser drops it
    # at the header as malformed, and the MAC counts the oversize frame as well
    "oversize":           (oversize_message, "rx_oversize", "parser"),
}

DROP_COUNTERS = ["rx_fcs_error", "rx_runt", "rx_oversize", "rx_truncated", "rx_malformed",
                 "rx_not_ecpri", "rx_unsupported", "rx_fragment", "rx_unknown_eaxc",
                 "rx_duplicate", "rx_seq_gap", "rx_horizon", "rx_time_invalid",
                 "rx_store_full", "rx_closed"]


@pytest.mark.parametrize("case", sorted(CASES))
def test_drop_reason(bench, case):
    make, reason, stage = CASES[case]
    bad = make(7)
    delta = bench.horizon + 150 if case == "horizon" else EARLY
    t, _ = bench.place(bad, delta, subframe=1)
    if case == "subframe_10":
        bad.subframe = 10
    elif case == "slot_1_at_mu_0":
        bad.slot = 1
    elif case == "symbol_14":
        bad.symbol = 14

    if case == "runt":
        body = bad.build(pad_to_60=False)
        bad_frame = body + fcs(body)
        assert len(bad_frame) == 42
    elif case == "oversize":
        bad_frame = bad.frame()
        assert len(bad_frame) == 1523
    else:
        bad_frame = bad.frame(bad_fcs=(case == "bad_fcs"))
    if case == "rx_er":
        bench.send_rxerr(t, bad_frame, 60)
    else:
        bench.send(t, bad_frame)

    good = uplane(8)
    t, _ = bench.place(good, EARLY, subframe=2)
    good_frame = good.frame()
    bench.send(t, good_frame)
    result = bench.run()

    reasons = {reason, "rx_malformed"} if case == "oversize" else {reason}
    for name in DROP_COUNTERS:
        assert result.rx(name) == (1 if name in reasons else 0), name
    assert result.rx("rx_frames") == 2
    assert result.rx("rx_bytes") == len(bad_frame) + len(good_frame)

    parsed = stage != "parser"
    bad_plane = "rx_cplane" if bad.plane == "C" else "rx_uplane"
    assert result.rx("rx_uplane") + result.rx("rx_cplane") == (2 if parsed else 1)
    if parsed:
        assert result.rx(bad_plane) == (2 if bad.plane == "U" else 1)
    if stage != "frame":
        assert result.rx("rx_sections") == (len(bad.sections) if parsed else 0) + 1

    accepted = 2 if stage == "frame" else 1
    assert result.eaxc(0, "messages") == accepted
    assert result.eaxc(0, "drops") == (1 if case == "horizon" else 0)
    if stage != "frame":
        assert result.eaxc(0, "sections") == 1

    for port in range(3):
        copies = result.port_copies(port)
        assert [copy.data for copy in copies] == [copy_bytes(good, bench.ports[port], 0, 0)]
        expected = {name: 0 for name in TX_NAMES}
        expected.update(tx_frames=1, tx_bytes=len(good_frame))
        if stage == "frame":
            expected["tx_bad_frame"] = 1
        assert result.tx_all(port) == expected


def test_largest_frame_accepted(bench):
    # 26 + 6 + 52 x 28 + 6 + 1 x 24 = 1518 bytes, 1522 with the FCS
    message = Message(plane="U", eaxc=0x1001, seq=1,
                      sections=[Section(1, 0, 52, comp_hdr=0x91), Section(2, 52, 1, comp_hdr=0x80)])
    t, _ = bench.place(message, 1000)
    frame = message.frame()
    assert len(frame) == 1522
    bench.send(t, frame)
    result = bench.run()
    assert result.rx("rx_oversize") == 0
    assert result.port_copies(0)[0].data == copy_bytes(message, bench.ports[0], 0, 0)


def test_ingress_closed(tmp_path):
    bench = Bench(str(tmp_path), ports=simple_ports())
    bench.ingress = False
    message = uplane(1)
    t, _ = bench.place(message, 1000)
    bench.send(t, message.frame())
    result = bench.run()
    assert result.rx("rx_closed") == 1
    assert result.rx("rx_frames") == 1
    assert result.rx("rx_uplane") == 0
    assert result.copies == []


def test_time_invalid_before_first_pps(tmp_path):
    bench = Bench(str(tmp_path), ports=simple_ports())
    bench.pps = [50_000.0, 50_000.0 + 1e9]
    message = uplane(1)
    bench.send(10_000.0, message.frame())
    result = bench.run()
    assert result.rx("rx_time_invalid") == 1
    assert result.eaxc(0, "drops") == 1
    assert result.eaxc(0, "messages") == 0
    assert result.copies == []


# =============================================================================
# Padding
# =============================================================================

def test_padded_frame_keeps_its_padding(bench):
    message = Message(plane="C", eaxc=0x1001, seq=3, sections=[Section(1, 0, 10)],
                      padding=bytes([0xA5] * 22))
    t, _ = bench.place(message, 1000)
    frame = message.frame()
    assert len(frame) == 64
    bench.send(t, frame)
    result = bench.run()
    assert result.rx("rx_malformed") == 0
    for port in range(3):
        data = result.port_copies(port)[0].data
        assert data == copy_bytes(message, bench.ports[port], 0, 0)
        assert data[38:60] == bytes([0xA5] * 22)
        assert result.tx(port, "tx_bytes") == 64


def test_excess_bytes_beyond_60_are_malformed(bench):
    # 38-byte message with 23 bytes after it makes a 61-byte frame
    message = Message(plane="C", eaxc=0x1001, seq=3, sections=[Section(1, 0, 10)],
                      padding=bytes(23))
    t, _ = bench.place(message, EARLY)
    frame = message.frame()
    assert len(frame) == 65
    bench.send(t, frame)
    result = bench.run()
    assert result.rx("rx_malformed") == 1
    assert result.copies == []
    assert [result.tx(port, "tx_bad_frame") for port in range(3)] == [1, 1, 1]


def test_padding_only_in_a_60_byte_frame(bench):
    # A U-plane message of 144 bytes followed by 4 stray bytes
    message = uplane(3, padding=bytes(4))
    t, _ = bench.place(message, EARLY)
    bench.send(t, message.frame())
    result = bench.run()
    assert result.rx("rx_malformed") == 1
    assert result.copies == []

