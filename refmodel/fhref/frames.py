# =============================================================================
# frames.py : frame builders, FCS and message parser
# =============================================================================
"""Building and parsing the eCPRI frames of the message subset.

Byte offsets follow the header layout document. A frame here is a bytes
object from the destination address to the end of the FCS, unless a function
says it works without the FCS.
"""

import zlib
from dataclasses import dataclass, field

from .airtime import fields_in_range

ETHERTYPE_ECPRI = 0xAEFE
TPID = 0x8100

MSG_IQ = 0
MSG_RTC = 2

CLASS_C_DL = 0
CLASS_C_UL = 1
CLASS_U_DL = 2

PLANE_U = 0
PLANE_C = 1


# =============================================================================
# FCS
# =============================================================================

def crc(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs_bytes(data, inverted=False):
    value = crc(data)
    if inverted:
        value ^= 0xFFFFFFFF
    return value.to_bytes(4, "little")


def with_fcs(data):
    return bytes(data) + fcs_bytes(data)


def fcs_state(frame):
    """'good', 'inverted' or 'bad' for a frame that carries its FCS."""
    body, tail = frame[:-4], frame[-4:]
    if tail == fcs_bytes(body):
        return "good"
    if tail == fcs_bytes(body, inverted=True):
        return "inverted"
    return "bad"


# =============================================================================
# PRB size
# =============================================================================

def prb_bytes(comp_hdr):
    """PRB size in bytes for a udCompHdr value, or None for an unsupported method."""
    width = comp_hdr >> 4 & 0xF or 16
    method = comp_hdr & 0xF
    if method == 0:
        return 3 * width
    if method == 1:
        return 3 * width + 1
    return None


# =============================================================================
# Builders
# =============================================================================

def ethernet_header(da, sa, vlan=None):
    """vlan is None or (pcp, dei, vid)."""
    head = da.to_bytes(6, "big") + sa.to_bytes(6, "big")
    if vlan is not None:
        pcp, dei, vid = vlan
        head += TPID.to_bytes(2, "big") + ((pcp << 13) | (dei << 12) | vid).to_bytes(2, "big")
    return head + ETHERTYPE_ECPRI.to_bytes(2, "big")


def ecpri_header(message_type, body, eaxc, seq_id, revision=1, concat=0,
                 e_bit=1, subseq=0, payload_size=None):
    """eCPRI common header, eAxC ID and sequence field, then body."""
    size = 4 + len(body) if payload_size is None else payload_size
    return bytes([revision << 4 | concat, message_type]) + size.to_bytes(2, "big") \
        + eaxc.to_bytes(2, "big") + bytes([seq_id & 0xFF, e_bit << 7 | subseq]) + body


def app_header(direction, frame_id, subframe, slot, symbol, payload_version=1, filter_index=0):
    return bytes([
        direction << 7 | payload_version << 4 | filter_index,
        frame_id & 0xFF,
        subframe << 4 | slot >> 2,
        (slot & 3) << 6 | symbol,
    ])


@dataclass
class USection:
    section_id: int
    start_prb: int
    num_prb: int
    comp_hdr: int = 0x91        # used for the PRB size; written only when present
    rb: int = 0
    sym_inc: int = 0
    data: bytes = None          # IQ bytes; filled from a pattern when None


@dataclass
class CSection:
    section_id: int
    start_prb: int
    num_prb: int
    re_mask: int = 0xFFF
    num_symbol: int = 1
    ef: int = 0
    beam_id: int = 0
    freq_offset: int = 0
    rb: int = 0
    sym_inc: int = 0


def _pattern(seed, length):
    out = bytearray(length)
    x = (seed * 2654435761 + 12345) & 0xFFFFFFFF
    for i in range(length):
        x = (x * 1103515245 + 12345) & 0xFFFFFFFF
        out[i] = x >> 16 & 0xFF
    return bytes(out)


def uplane_body(app, sections, comp_present, default_comp=0x91, seed=0):
    body = bytearray(app)
    for index, sec in enumerate(sections):
        body += (sec.section_id << 4 | sec.rb << 3 | sec.sym_inc << 2 | sec.start_prb >> 8).to_bytes(2, "big")
        body += bytes([sec.start_prb & 0xFF, sec.num_prb & 0xFF])
        comp = sec.comp_hdr if comp_present else default_comp
        if comp_present:
            body += bytes([sec.comp_hdr, 0])
        size = prb_bytes(comp) or 0
        data = sec.data if sec.data is not None else _pattern(seed * 977 + index, sec.num_prb * size)
        body += data
    return bytes(body)


def cplane_body(app, sections, section_type=1, comp_hdr=0x91, num_sections=None,
                time_offset=0, frame_structure=0xC1, cp_length=0):
    count = len(sections) if num_sections is None else num_sections
    body = bytearray(app)
    if section_type == 3:
        body += bytes([count, 3]) + time_offset.to_bytes(2, "big") + bytes([frame_structure]) \
            + cp_length.to_bytes(2, "big") + bytes([comp_hdr])
    else:
        body += bytes([count, section_type, comp_hdr, 0])
    for sec in sections:
        body += (sec.section_id << 4 | sec.rb << 3 | sec.sym_inc << 2 | sec.start_prb >> 8).to_bytes(2, "big")
        body += bytes([sec.start_prb & 0xFF, sec.num_prb & 0xFF])
        body += (sec.re_mask << 4 | sec.num_symbol).to_bytes(2, "big")
        body += (sec.ef << 15 | sec.beam_id).to_bytes(2, "big")
        if section_type == 3:
            body += sec.freq_offset.to_bytes(3, "big") + b"\x00"
    return bytes(body)


def pad60(data):
    return bytes(data) + bytes(max(0, 60 - len(data)))


def frame(eth, ecpri):
    """Complete frame with padding and a good FCS."""
    return with_fcs(pad60(eth + ecpri))


# =============================================================================
# Parser
# =============================================================================

@dataclass
class Section:
    offset: int
    length: int
    header_end: int
    section_id: int
    start_prb: int
    num_prb: int


@dataclass
class Message:
    """Result of parsing one frame without its FCS.

    reason is None for a message that passed the parser's checks, or the name
    of the global counter that drops it. error is None or the frame-level
    parser fault ('truncated', 'malformed') with the offset where it was found.
    """
    reason: str = None
    vlan: bool = False
    e_offset: int = 14
    plane: int = None
    direction: int = None
    section_type: int = None
    eaxc: int = None
    seq_id: int = None
    frame_id: int = None
    subframe: int = None
    slot: int = None
    symbol: int = None
    header_end: int = 0
    sections_start: int = 0
    payload_end: int = 0
    sections: list = field(default_factory=list)
    error: str = None
    error_offset: int = None

    @property
    def tclass(self):
        if self.plane == PLANE_U:
            return CLASS_U_DL
        return CLASS_C_DL if self.direction else CLASS_C_UL

    @property
    def length(self):
        """Announced message length: destination address to payload end."""
        return self.payload_end


def parse(data, uplane_comp_present, uplane_comp_default, mu):
    """Parse a frame without FCS the way the ingress parser does."""
    n = len(data)
    msg = Message()
    if n < 14:
        msg.reason = "short"
        return msg
    v = 4 if int.from_bytes(data[12:14], "big") == TPID else 0
    msg.vlan = bool(v)
    if n < 14 + v:
        msg.reason = "short"
        return msg
    if int.from_bytes(data[12 + v:14 + v], "big") != ETHERTYPE_ECPRI:
        msg.reason = "rx_not_ecpri"
        return msg
    e = 14 + v
    msg.e_offset = e
    a = e + 8
    if n < a + 4:
        msg.reason = "short"
        return msg
    revision, concat, mtype = data[e] >> 4, data[e] & 1, data[e + 1]
    if revision != 1 or concat or mtype not in (MSG_IQ, MSG_RTC):
        msg.reason = "rx_unsupported"
        return msg
    if not data[e + 7] >> 7 or data[e + 7] & 0x7F:
        msg.reason = "rx_fragment"
        return msg
    msg.plane = PLANE_U if mtype == MSG_IQ else PLANE_C
    msg.eaxc = int.from_bytes(data[e + 4:e + 6], "big")
    msg.seq_id = data[e + 6]
    msg.payload_end = e + 4 + int.from_bytes(data[e + 2:e + 4], "big")
    msg.direction = data[a] >> 7
    version = data[a] >> 4 & 7
    msg.frame_id = data[a + 1]
    msg.subframe = data[a + 2] >> 4
    msg.slot = (data[a + 2] & 0xF) << 2 | data[a + 3] >> 6
    msg.symbol = data[a + 3] & 0x3F
    if msg.plane == PLANE_C:
        if n < a + 6:
            msg.reason = "short"
            return msg
        msg.section_type = data[a + 5]
        head = {1: 8, 3: 12}.get(msg.section_type, 8)
    else:
        head = 4
    if version != 1 or (msg.plane == PLANE_U and msg.direction == 0) \
            or (msg.plane == PLANE_C and msg.section_type not in (1, 3)):
        msg.reason = "rx_unsupported"
        return msg
    if n < a + head:
        msg.reason = "short"
        return msg
    msg.header_end = a + head
    msg.sections_start = a + head
    if not fields_in_range(mu, msg.subframe, msg.slot, msg.symbol):
        msg.reason = "rx_malformed"
        return msg
    # a payload size that ends the message past the largest frame, or leaves no
    # room for a section, is malformed at the header
    if msg.payload_end > 1518 or msg.payload_end <= a + head:
        msg.reason = "rx_malformed"
        return msg
    _parse_sections(msg, data, uplane_comp_present, uplane_comp_default)
    return msg


def _parse_sections(msg, data, comp_present, comp_default):
    n = len(data)
    pos = msg.sections_start
    end = msg.payload_end
    c_plane = msg.plane == PLANE_C
    if c_plane:
        hdr_len = 8 if msg.section_type == 1 else 12
    else:
        hdr_len = 6 if comp_present else 4

    def fault(kind, offset):
        msg.error, msg.error_offset = kind, offset

    while pos < end:
        if pos + hdr_len > n:
            fault("truncated", n)
            return
        section_id = int.from_bytes(data[pos:pos + 2], "big") >> 4
        start_prb = (data[pos + 1] & 3) << 8 | data[pos + 2]
        num_prb = data[pos + 3]
        if num_prb == 0:
            fault("malformed", pos)
            return
        if c_plane:
            if data[pos + 6] >> 7:
                fault("malformed", pos)
                return
            length = hdr_len
        else:
            comp = data[pos + 4] if comp_present else comp_default
            size = prb_bytes(comp)
            if size is None:
                fault("malformed", pos)
                return
            length = hdr_len + num_prb * size
        msg.sections.append(Section(pos, length, pos + hdr_len, section_id, start_prb, num_prb))
        pos += length
    if end > n:
        fault("truncated", n)
    elif pos != end:
        fault("malformed", end)
    elif n > end and n != 60:
        fault("malformed", end)
    elif c_plane:
        count = data[msg.e_offset + 12]
        if count == 0 or count != len(msg.sections):
            fault("malformed", end)


def copy_class(frame_bytes):
    """Timing class of a captured copy, or None when it is not a message."""
    data = frame_bytes[:-4]
    if len(data) < 26:
        return None
    v = 4 if int.from_bytes(data[12:14], "big") == TPID else 0
    e = 14 + v
    if len(data) < e + 9 or int.from_bytes(data[12 + v:14 + v], "big") != ETHERTYPE_ECPRI:
        return None
    mtype = data[e + 1]
    direction = data[e + 8] >> 7
    if mtype == MSG_IQ:
        return CLASS_U_DL
    if mtype == MSG_RTC:
        return CLASS_C_DL if direction else CLASS_C_UL
    return None


def copy_fields(frame_bytes):
    """(egress eAxC, plane, sequence ID, offset of the sequence ID) of a copy."""
    v = 4 if int.from_bytes(frame_bytes[12:14], "big") == TPID else 0
    e = 14 + v
    plane = PLANE_U if frame_bytes[e + 1] == MSG_IQ else PLANE_C
    return int.from_bytes(frame_bytes[e + 4:e + 6], "big"), plane, frame_bytes[e + 6], e + 6
