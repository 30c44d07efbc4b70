# =============================================================================
# test_prb_sizes.py : U-plane PRB sizes and compression headers
# =============================================================================

import pytest

from conftest import Bench, Message, Section, copy_bytes, prb_size, simple_ports

# udCompHdr, PRB size in bytes (3 x udIqWidth, +1 for block floating point)
SIZES = [
    (0x00, 48),     # 16 bits, no compression
    (0x01, 49),     # 16 bits, block floating point
    (0x10, 3),
    (0x80, 24),
    (0xC0, 36),
    (0x91, 28),
    (0xE1, 43),
    (0xF1, 46),
]


def two_section_message(comp_hdr, prb_bytes=None):
    return Message(plane="U", eaxc=0x1001, seq=1, sections=[
        Section(1, 0, 3, comp_hdr=comp_hdr, prb_bytes=prb_bytes),
        Section(2, 3, 5, comp_hdr=comp_hdr, prb_bytes=None if prb_bytes is None else 5 * prb_bytes // 3),
    ])


@pytest.mark.parametrize("comp_hdr, size", SIZES)
def test_sections_with_udcomphdr(bench, comp_hdr, size):
    message = two_section_message(comp_hdr)
    t, _ = bench.place(message, 1000)
    frame = message.frame()
    assert len(message.build()) == max(60, 26 + 2 * 6 + 8 * size)
    bench.send(t, frame)
    result = bench.run()
    assert result.rx("rx_malformed") == 0
    assert result.rx("rx_sections") == 2
    for port in range(3):
        assert [copy.data for copy in result.port_copies(port)] == \
            [copy_bytes(message, bench.ports[port], 0, 0)]


@pytest.mark.parametrize("comp_hdr, size", [(0x91, 28), (0x01, 49), (0xE1, 43)])
def test_bfp_without_exponent_byte_is_malformed(bench, comp_hdr, size):
    # PRBs of 3w bytes under a block floating point header: the sections no
    # longer end at the payload end
    message = two_section_message(comp_hdr, prb_bytes=3 * (size - 1))
    t, _ = bench.place(message, 3500)
    bench.send(t, message.frame())
    result = bench.run()
    assert result.rx("rx_malformed") == 1
    assert result.copies == []
    assert [result.tx(port, "tx_bad_frame") for port in range(3)] == [1, 1, 1]


@pytest.mark.parametrize("default_comp", [0x00, 0x91, 0xE1, 0x10])
def test_sections_without_udcomphdr(tmp_path, default_comp):
    bench = Bench(str(tmp_path), uplane_comp=default_comp, ports=simple_ports())
    message = Message(plane="U", eaxc=0x1001, seq=1, uplane_hdr=False,
                      default_comp=default_comp,
                      sections=[Section(1, 0, 3), Section(2, 3, 5)])
    t, _ = bench.place(message, 1000)
    assert len(message.build()) == max(60, 26 + 2 * 4 + 8 * prb_size(default_comp))
    bench.send(t, message.frame())
    result = bench.run()
    assert result.rx("rx_malformed") == 0
    assert result.port_copies(0)[0].data == copy_bytes(message, bench.ports[0], 0, 0)


def test_mixed_widths_in_one_message(tmp_path):
    ports = simple_ports(2)
    ports[1].filters = {0: (1, 1, 0, 4095, 10, 19)}
    bench = Bench(str(tmp_path), ports=ports)
    sections = [Section(1, 0, 10, comp_hdr=0x91), Section(2, 10, 10, comp_hdr=0xE1),
                Section(3, 20, 10, comp_hdr=0x00)]
    message = Message(plane="U", eaxc=0x1001, seq=1, sections=sections)
    t, _ = bench.place(message, 1000)
    frame = message.frame()
    assert len(frame) == 26 + 3 * 6 + 10 * (28 + 43 + 48) + 4
    bench.send(t, frame)
    result = bench.run()
    assert result.port_copies(0)[0].data == copy_bytes(message, ports[0], 0, 0)
    assert result.port_copies(1)[0].data == copy_bytes(message, ports[1], 0, 0,
                                                       sections=[sections[1]])
    assert result.tx(1, "sec_filtered") == 2
