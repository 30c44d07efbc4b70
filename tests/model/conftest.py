# =============================================================================
# conftest.py : frame builders and stream bench for the model tests
# =============================================================================

import os
import sys
import zlib
from dataclasses import dataclass, field

import pytest

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "refmodel"))

import fhref  # noqa: E402
from fhref.frames import fcs_bytes  # noqa: E402

# =============================================================================
# Register map
# =============================================================================

CONTROL, NUMEROLOGY, HORIZON, GUARD, UPLANE_COMP, TOD_NEXT_SEC = 0x2, 0x8, 0x9, 0xA, 0xB, 0xC
EAXC_MATCH = 0x20
RX_COUNTERS = 0x100
EAXC_COUNTERS = 0x200
PORT_BASE, PORT_STRIDE = 0x1000, 0x200
PR_ENABLE, PR_DA_HI, PR_DA_LO, PR_SA_HI, PR_SA_LO, PR_VLAN = 0, 1, 2, 3, 4, 5
PR_WIN, PR_COUNTERS = 0x08, 0x40
PR_FILTER_A, PR_FILTER_B, PR_REMAP = 0x80, 0xA0, 0xC0
INGRESS_ENABLE = 1 << 8

RX_NAMES = ["rx_frames", "rx_bytes", "rx_fcs_error", "rx_runt", "rx_oversize",
            "rx_truncated", "rx_malformed", "rx_not_ecpri", "rx_unsupported",
            "rx_fragment", "rx_unknown_eaxc", "rx_duplicate", "rx_seq_gap",
            "rx_horizon", "rx_time_invalid", "rx_store_full", "rx_closed",
            "rx_cplane", "rx_uplane", "rx_sections", "rx_overflow"]
TX_NAMES = ["tx_frames", "tx_bytes", "tx_late", "tx_bad_frame", "tx_inverted_fcs",
            "tx_underrun", "tx_time_step", "q_full", "out_of_order", "sec_straddle",
            "sec_filtered", "msg_empty", "tx_flushed", "late_queue"]
EAXC_NAMES = ["messages", "sections", "drops"]

# =============================================================================
# Time
# =============================================================================

UNIT_NS = 64
UNITS_PER_FRAME = 156_250
UNITS_PER_SUBFRAME = 15_625

# Symbol starts inside a subframe in 64 ns units, worked out by hand from Tc
# counts: a symbol is (2048 + 144) x 64 / 2^mu Tc, and symbol 0 and symbol
# 7 x 2^mu of each half subframe are 16 x 64 Tc longer.
SYMBOL_START = {
    (0, 0): [0, 1123, 2237, 3352, 4467, 5582, 6697, 7812, 8935, 10050, 11165,
             12280, 13395, 14510],
    (1, 0): [0, 565, 1123, 1680, 2237, 2795, 3352, 3910, 4467, 5025, 5582, 6140,
             6697, 7255],
    (1, 1): [7812, 8378, 8935, 9493, 10050, 10607, 11165, 11722, 12280, 12837,
             13395, 13952, 14510, 15067],
}


def symbol_start_from_tc(mu, slot, symbol):
    """Symbol start recomputed from Tc counts, as a cross-check of the table."""
    kappa = 64
    long_extra = 16 * kappa
    per_symbol = (2048 + 144) * kappa >> mu
    half = 7 << mu
    index = slot * 14 + symbol
    tc = 0
    for previous in range(index):
        tc += per_symbol + (long_extra if previous % half == 0 else 0)
    return tc * 3125 // 393216


# =============================================================================
# Frames
# =============================================================================

def fcs(data):
    return (zlib.crc32(bytes(data)) & 0xFFFFFFFF).to_bytes(4, "little")


def invert(data):
    return bytes(byte ^ 0xFF for byte in data)


def prb_size(comp_hdr):
    width = comp_hdr >> 4 or 16
    method = comp_hdr & 0xF
    return 3 * width + (1 if method == 1 else 0)


@dataclass
class Section:
    section_id: int
    start_prb: int
    num_prb: int
    comp_hdr: int = None        # U-plane udCompHdr in the section, None uses the default
    ef: int = 0
    beam_id: int = 0x123
    re_mask: int = 0xFFF
    num_symbol: int = 1
    rb: int = 0
    sym_inc: int = 0
    freq_offset: int = 0x0ABCDE
    fill: int = None            # seed of the PRB bytes
    prb_bytes: int = None       # override of the PRB data length


@dataclass
class Message:
    plane: str = "U"            # "U" or "C"
    eaxc: int = 0x1001
    seq: int = 0
    frame_id: int = 0
    subframe: int = 0
    slot: int = 0
    symbol: int = 0
    direction: int = 1
    section_type: int = 1
    sections: list = field(default_factory=list)
    vlan: int = None            # TCI when tagged
    da: bytes = bytes.fromhex("02005e000001")
    sa: bytes = bytes.fromhex("02005e000002")
    ethertype: int = 0xAEFE
    revision: int = 1
    concat: int = 0
    msg_type: int = None
    e_bit: int = 1
    subseq: int = 0
    payload_version: int = 1
    filter_index: int = 0
    number_of_sections: int = None
    payload_size: int = None    # ecpriPayload override
    comp_hdr: int = 0x00        # C-plane udCompHdr
    uplane_hdr: bool = True     # U-plane sections carry udCompHdr
    default_comp: int = 0x91    # U-plane udCompHdr when absent from the sections
    padding: bytes = None       # bytes after the payload, default zeros up to 60
    time_offset: int = 0x1234
    frame_structure: int = 0xC1
    cp_length: int = 0x0120

    @property
    def tag_bytes(self):
        return 0 if self.vlan is None else 4

    @property
    def ecpri_offset(self):
        return 14 + self.tag_bytes

    @property
    def seq_offset(self):
        return self.ecpri_offset + 6

    @property
    def app_offset(self):
        return self.ecpri_offset + 8

    @property
    def section_offset(self):
        if self.plane == "U":
            return self.app_offset + 4
        return self.app_offset + (12 if self.section_type == 3 else 8)

    def section_bytes(self, section):
        out = bytearray()
        out += bytes([section.section_id >> 4,
                      ((section.section_id & 0xF) << 4) | (section.rb << 3)
                      | (section.sym_inc << 2) | ((section.start_prb >> 8) & 3),
                      section.start_prb & 0xFF, section.num_prb & 0xFF])
        if self.plane == "C":
            out += bytes([section.re_mask >> 4,
                          ((section.re_mask & 0xF) << 4) | section.num_symbol])
            out += ((section.ef << 15) | section.beam_id).to_bytes(2, "big")
            if self.section_type == 3:
                out += section.freq_offset.to_bytes(3, "big") + b"\x00"
            return bytes(out)
        comp = self.default_comp
        if self.uplane_hdr:
            comp = self.default_comp if section.comp_hdr is None else section.comp_hdr
            out += bytes([comp, 0x00])
        length = section.prb_bytes
        if length is None:
            length = section.num_prb * prb_size(comp)
        seed = section.fill if section.fill is not None else section.section_id * 7 + 3
        out += bytes((seed + 13 * k) & 0xFF for k in range(length))
        return bytes(out)

    def header_bytes(self, sections_count):
        """Destination address to the last byte before the first section."""
        out = bytearray(self.da + self.sa)
        if self.vlan is not None:
            out += b"\x81\x00" + self.vlan.to_bytes(2, "big")
        out += self.ethertype.to_bytes(2, "big")
        msg_type = self.msg_type
        if msg_type is None:
            msg_type = 0 if self.plane == "U" else 2
        out += bytes([(self.revision << 4) | self.concat, msg_type, 0, 0])
        out += self.eaxc.to_bytes(2, "big")
        out += bytes([self.seq, (self.e_bit << 7) | self.subseq])
        out += bytes([(self.direction << 7) | (self.payload_version << 4) | self.filter_index,
                      self.frame_id & 0xFF,
                      (self.subframe << 4) | ((self.slot >> 2) & 0xF),
                      ((self.slot & 3) << 6) | self.symbol])
        if self.plane == "C":
            if self.section_type == 3:
                out += bytes([sections_count, 3]) + self.time_offset.to_bytes(2, "big")
                out += bytes([self.frame_structure]) + self.cp_length.to_bytes(2, "big")
                out += bytes([self.comp_hdr])
            else:
                out += bytes([sections_count, self.section_type, self.comp_hdr, 0])
        return out

    def build(self, sections=None, pad_to_60=True, padding=None, payload_size=None,
              number_of_sections=None):
        """Frame bytes without FCS. sections selects a subset for a copy."""
        chosen = self.sections if sections is None else sections
        count = number_of_sections
        if count is None:
            count = len(chosen) if sections is not None or self.number_of_sections is None \
                else self.number_of_sections
        out = self.header_bytes(count & 0xFF)
        for section in chosen:
            out += self.section_bytes(section)
        size = payload_size
        if size is None:
            size = len(out) - self.ecpri_offset - 4 if sections is not None \
                or self.payload_size is None else self.payload_size
        out[self.ecpri_offset + 2:self.ecpri_offset + 4] = size.to_bytes(2, "big")
        pad = self.padding if padding is None else padding
        if pad is not None:
            out += pad
        elif pad_to_60 and len(out) < 60:
            out += bytes(60 - len(out))
        return bytes(out)

    def frame(self, bad_fcs=False):
        body = self.build()
        check = fcs(body)
        return body + (invert(check) if bad_fcs else check)


@dataclass
class Port:
    enable: int = 1
    da: int = 0x02005E100000
    sa: int = 0x02005E200000
    vlan: int = 0x064
    windows: tuple = ((3000, 200), (3000, 200), (3000, 200))
    filters: dict = field(default_factory=dict)   # index -> (en_c, en_u, slo, shi, plo, phi)
    remap: dict = field(default_factory=dict)     # index -> egress eAxC


FULL = (1, 1, 0, 4095, 0, 1023)


def section_offsets(message):
    """Offset of each section of the message, from the destination address."""
    offset = len(message.header_bytes(len(message.sections)))
    offsets = []
    for section in message.sections:
        offsets.append(offset)
        offset += len(message.section_bytes(section))
    return offsets


def copy_bytes(message, port, index, seq, sections=None, fcs_state="good", first=True,
               closing=None):
    """Expected copy from the specification's rewrite rules, FCS included.

    A partial copy is one piece. A first piece is padded to end 80 bytes past
    its frame, counted from its closing section (the message's last unless
    given), and 24 bytes past its own data, so that the frame's status is
    known before its FCS, and at its longest to 1,518 bytes.
    """
    if sections is None:
        body = bytearray(message.build())
    else:
        body = bytearray(message.build(sections=sections, pad_to_60=True, padding=b""))
        wire = max(len(body), 60)
        if first:
            data = message.build(sections=sections, pad_to_60=False, padding=b"")
            wire = max(wire, len(data) + 24)
            full = message.build(pad_to_60=False, padding=b"")
            eoff = message.ecpri_offset
            payload_end = eoff + 4 + int.from_bytes(full[eoff + 2:eoff + 4], "big")
            if closing is None:
                closing = section_offsets(message)[-1]
            wire = min(max(wire, max(60, payload_end) + 80 - closing), 1518)
        body += bytes(wire - len(body))
    body[0:6] = port.da.to_bytes(6, "big")
    body[6:12] = port.sa.to_bytes(6, "big")
    if message.vlan is not None:
        tci = (message.vlan & 0xF000) | (port.vlan & 0x0FFF)
        body[14:16] = tci.to_bytes(2, "big")
    eoff = message.ecpri_offset
    body[eoff + 4:eoff + 6] = port.remap[index].to_bytes(2, "big")
    body[eoff + 6] = seq & 0xFF
    check = fcs(body)
    return bytes(body) + (invert(check) if fcs_state == "inverted" else check)


# =============================================================================
# Stream bench
# =============================================================================

@dataclass
class Copy:
    port: int
    tclass: int
    open_ns: float
    close_ns: float
    fcs: str
    marginal: int
    pattern: str
    wire_range: tuple = None    # a padded first piece: (shortest, longest) without FCS

    @property
    def data(self):
        """The copy's bytes, a padded first piece at its longest."""
        if self.wire_range is None:
            return bytes.fromhex(self.pattern)
        body = bytes.fromhex(self.pattern)
        body += bytes(self.wire_range[1] - len(body))
        check = fcs(body)
        return body + (invert(check) if self.fcs == "inverted" else check)


class Result:
    def __init__(self, copies, counters, registers, path):
        self.copies = copies
        self.counters = counters
        self.registers = registers
        self.path = path

    def port_copies(self, port):
        return [copy for copy in self.copies if copy.port == port]

    def rx(self, name):
        return self.counters[RX_COUNTERS + RX_NAMES.index(name)]

    def tx(self, port, name):
        """A port counter. Padded first pieces make tx_bytes a range, whose
        top counts them at their longest."""
        value = self.counters[PORT_BASE + port * PORT_STRIDE + PR_COUNTERS + TX_NAMES.index(name)]
        if name == "tx_bytes" and isinstance(value, tuple):
            assert value[0] <= value[1]
            return value[1]
        return value

    def eaxc(self, index, name):
        return self.counters[EAXC_COUNTERS + 4 * index + EAXC_NAMES.index(name)]

    def rx_all(self):
        return {name: self.rx(name) for name in RX_NAMES}

    def tx_all(self, port):
        return {name: self.tx(port, name) for name in TX_NAMES}


class Bench:
    """A stream with its configuration, traffic and a model run.

    The time is acquired from two PPS edges one second apart, and traffic starts
    after the second, so the local time is valid under every acquisition rule.
    """

    def __init__(self, tmp_path, seconds=1000, numerology=0, horizon=4000, guard=None,
                 uplane_comp=0x191, ports=None, eaxcs=(0x1001, 0x1002, 0x1003)):
        self.tmp_path = tmp_path
        self.seconds = seconds
        self.numerology = numerology
        self.horizon = horizon
        self.guard = guard
        self.uplane_comp = uplane_comp
        self.eaxcs = list(eaxcs)
        self.ports = ports if ports is not None else {}
        self.pps = [1000.0, 1000.0 + 1e9]
        self.items = []
        self.extra_regs = []
        self.ingress = True

    # ---- time ---------------------------------------------------------------

    def local_ns(self, t):
        return self.seconds * 1e9 + (t - self.pps[0])

    def t_of_local_ns(self, local):
        return local - self.seconds * 1e9 + self.pps[0]

    @property
    def base_afn(self):
        """Absolute frame number at the second PPS edge."""
        return (self.seconds + 1) * 100

    def air(self, afn, subframe=0, slot=0, symbol=0):
        start = SYMBOL_START[(self.numerology, slot)][symbol]
        return afn * UNITS_PER_FRAME + subframe * UNITS_PER_SUBFRAME + start

    def arrival(self, air_units, delta_units, message):
        """Frame start time at which the application header's last byte is on
        the pins exactly delta_units before the air time."""
        header_end = message.app_offset + 4
        return self.t_of_local_ns((air_units - delta_units) * UNIT_NS) - (8 + header_end) * 8

    def place(self, message, delta_units, afn=None, subframe=0, slot=0, symbol=0):
        """Set the message's time fields and return (arrival, air)."""
        afn = self.base_afn + 1 if afn is None else afn
        message.frame_id = afn & 0xFF
        message.subframe, message.slot, message.symbol = subframe, slot, symbol
        air = self.air(afn, subframe, slot, symbol)
        return self.arrival(air, delta_units, message), air

    def window_ns(self, air_units, port, tclass):
        opening, closing = self.ports[port].windows[tclass]
        return (self.t_of_local_ns((air_units - opening) * UNIT_NS),
                self.t_of_local_ns((air_units - closing) * UNIT_NS))

    @staticmethod
    def wire_ns(frame):
        return (8 + len(frame) + 12) * 8

    # ---- traffic ------------------------------------------------------------

    def send(self, t, frame):
        self.items.append(("frame", t, frame.hex()))
        return t + self.wire_ns(frame)

    def send_rxerr(self, t, frame, byte):
        self.items.append(("rxerr", t, byte, frame.hex()))
        return t + self.wire_ns(frame)

    def stop_du_clock(self, t, duration):
        self.items.append(("du_loss", t, duration))

    # ---- stream -------------------------------------------------------------

    def registers(self):
        regs = [(NUMEROLOGY, self.numerology), (HORIZON, self.horizon)]
        if self.guard is not None:
            regs.append((GUARD, self.guard))
        regs += [(UPLANE_COMP, self.uplane_comp), (TOD_NEXT_SEC, self.seconds)]
        for index, eaxc in enumerate(self.eaxcs):
            regs.append((EAXC_MATCH + index, (1 << 16) | eaxc))
        for number, port in sorted(self.ports.items()):
            base = PORT_BASE + number * PORT_STRIDE
            regs += [(base + PR_ENABLE, port.enable),
                     (base + PR_DA_HI, port.da >> 32), (base + PR_DA_LO, port.da & 0xFFFFFFFF),
                     (base + PR_SA_HI, port.sa >> 32), (base + PR_SA_LO, port.sa & 0xFFFFFFFF),
                     (base + PR_VLAN, port.vlan)]
            for tclass, (opening, closing) in enumerate(port.windows):
                regs += [(base + PR_WIN + 2 * tclass, opening),
                         (base + PR_WIN + 2 * tclass + 1, closing)]
            for index, (en_c, en_u, slo, shi, plo, phi) in sorted(port.filters.items()):
                regs += [(base + PR_FILTER_A + index,
                          (en_c << 31) | (en_u << 30) | (shi << 16) | slo),
                         (base + PR_FILTER_B + index, (phi << 16) | plo),
                         (base + PR_REMAP + index, port.remap[index])]
        regs += self.extra_regs
        regs.append((CONTROL, INGRESS_ENABLE if self.ingress else 0))
        return regs

    def text(self, end):
        lines = ["# model unit test stream"]
        lines += [f"reg {addr:04x} {value:08x}" for addr, value in self.registers()]
        lines += ["du_ppm 0", "ref_ppm 0"]
        events = [("pps", t) for t in self.pps] + self.items
        events.sort(key=lambda event: event[1])
        for event in events:
            if event[0] == "pps":
                lines.append(f"pps {event[1]:.1f}")
            elif event[0] == "frame":
                lines.append(f"frame {event[1]:.1f} {event[2]}")
            elif event[0] == "du_loss":
                lines.append(f"du_loss {event[1]:.1f} {event[2]:.1f}")
            else:
                lines.append(f"rxerr {event[1]:.1f} {event[2]} {event[3]}")
        lines.append(f"end {end:.1f}")
        return "\n".join(lines) + "\n"

    def run(self, end=None):
        if end is None:
            end = max([event[1] for event in self.items] + self.pps) + 1_000_000.0
        stream_path = os.path.join(self.tmp_path, "case.stream")
        expect_path = os.path.join(self.tmp_path, "case.expect")
        with open(stream_path, "w") as handle:
            handle.write(self.text(end))
        stream = fhref.read_stream(stream_path)
        prediction = fhref.run_model(stream)
        fhref.write_expect(prediction.expect, expect_path, ["model unit test"])
        return read_expect_text(expect_path)


def build(function, tmp_path, edit=None):
    """A generator stream written and read back, as a case file would be."""
    stream, _ = function(7)
    if edit is not None:
        edit(stream)
    path = os.path.join(str(tmp_path), "case.stream")
    fhref.write_stream(stream, path)
    return fhref.read_stream(path)


def run_capture(expect, run):
    """The capture of a device that behaves as one model run."""
    capture = fhref.Capture(reads={addr: run.counters[addr] for addr in expect.counters})
    for addr, _, value in expect.registers:
        capture.reads[addr] = value
    for sent in run.sent:
        data = bytearray(sent.data)
        data[sent.seq_offset] = sent.seq
        capture.copies.append((sent.port, sent.t_start,
                               bytes(data) + fcs_bytes(bytes(data), inverted=sent.inverted)))
    return capture


def read_expect_text(path):
    copies, counters, registers = [], {}, []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "copy":
                copies.append(Copy(int(words[1]), int(words[2]), float(words[3]),
                                   float(words[4]), words[5], int(words[6]), words[7]))
            elif words[0] == "padded":
                copies.append(Copy(int(words[1]), int(words[2]), float(words[3]),
                                   float(words[4]), words[5], int(words[6]), words[9],
                                   (int(words[7]), int(words[8]))))
            elif words[0] == "counter":
                counters[int(words[1], 16)] = int(words[2])
            elif words[0] == "counter_range":
                counters[int(words[1], 16)] = (int(words[2]), int(words[3]))
            elif words[0] == "register":
                registers.append((int(words[1], 16), int(words[2], 16), int(words[3], 16)))
    return Result(copies, counters, registers, path)


# =============================================================================
# Common configurations
# =============================================================================

def assert_cut_alone(result, frame):
    """The one frame of the run was cut by closing ingress: rx_closed alone."""
    assert result.rx("rx_frames") == 1
    assert result.rx("rx_bytes") == len(frame)
    assert result.rx("rx_closed") == 1
    assert result.rx("rx_uplane") == 0
    assert result.rx("rx_sections") == 0
    assert result.rx("rx_fcs_error") == 0


def simple_ports(count=3, filters=None, windows=((3000, 200), (3000, 200), (3000, 200))):
    """Ports 0 to count-1 enabled, each taking every index whole."""
    ports = {}
    for number in range(count):
        table = {index: FULL for index in range(3)} if filters is None else dict(filters)
        ports[number] = Port(da=0x02005E100000 + number, sa=0x02005E200000 + number,
                             vlan=0x064 + number, windows=windows, filters=table,
                             remap={index: 0x8000 + 0x100 * number + index
                                    for index in range(32)})
    return ports


@pytest.fixture
def bench(tmp_path):
    return Bench(str(tmp_path), ports=simple_ports())
