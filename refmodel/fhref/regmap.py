# =============================================================================
# regmap.py : register map and configuration decode
# =============================================================================
"""Register addresses of the multiplexer and the configuration they set.

The addresses and field positions follow the RTL package fh_pkg.
Registers are 32 bits wide and addressed by word.
"""

from dataclasses import dataclass, field

# =============================================================================
# Sizes
# =============================================================================

NUM_PORTS = 10
NUM_CLASSES = 3
EAXC_ENTRIES = 32

MIN_FRAME = 64
MAX_FRAME = 1522
BANK_WORDS_TOTAL = 16384
SLOTS = 2048
MAX_FRAME_WORDS = 192
QUEUE_ENTRIES = 1024
PORT_FIFO_WORDS = 512

UNITS_NS = 64
UNITS_PER_SECOND = 15_625_000
UNITS_PER_FRAME = 156_250
UNITS_PER_SUBFRAME = 15_625

LIFETIME_LIMIT_NS = 688_000
LIFETIME_MARGIN_NS = 25_000

# =============================================================================
# Global registers
# =============================================================================

REG_ID = 0x0000
REG_VERSION = 0x0001
REG_CONTROL = 0x0002
REG_STATUS = 0x0003
REG_IRQ_STATUS = 0x0004
REG_IRQ_MASK = 0x0005
REG_DROPPED = 0x0006
REG_PHY_CONTROL = 0x0007
REG_NUMEROLOGY = 0x0008
REG_HORIZON = 0x0009
REG_GUARD = 0x000A
REG_UPLANE_COMP = 0x000B
REG_TOD_NEXT_SEC = 0x000C
REG_TOD_SEC = 0x000D
REG_TOD_NS = 0x000E
REG_TRIM = 0x000F
REG_MDIO = 0x0010                 # command and data of the DU, left and right buses
REG_EAXC_MATCH = 0x0020
REG_RX_COUNTERS = 0x0100
REG_EAXC_COUNTERS = 0x0200
REG_HIST_COUNT = 0x0300
REG_PORT_BASE = 0x1000
REG_PORT_STRIDE = 0x0200

PR_ENABLE = 0x0000
PR_DA_HI = 0x0001
PR_DA_LO = 0x0002
PR_SA_HI = 0x0003
PR_SA_LO = 0x0004
PR_VLAN = 0x0005
PR_WIN = 0x0008
PR_COUNTERS = 0x0040
PR_FILTER_A = 0x0080
PR_FILTER_B = 0x00A0
PR_REMAP = 0x00C0

CTRL_RESET_DU = 0
CTRL_RESET_DP = 1
CTRL_RESET_TX = 2
CTRL_INGRESS_EN = 8

STAT_PLL_A_LOCK = 0
STAT_PLL_B_LOCK = 1
STAT_DU_CLOCK = 2
STAT_INGRESS_OPEN = 3
STAT_TIME_VALID = 4
STAT_TIME_NEED_SEC = 5
STAT_PPS_LOST = 6
STAT_STORE_EMPTY = 7
STAT_DU_RESET = 8
STAT_DP_RESET = 9
STAT_TX_RESET = 10

IRQ_TIME_NEED_SEC = 0

ID_VALUE = 0x46484D58
VERSION_VALUE = 0x00010000
GUARD_DEFAULT_NS = 256
NUM_HISTORIES = 11
MDIO_REGISTERS = 6

# =============================================================================
# Counter indices
# =============================================================================

RX_COUNTERS = [
    "rx_frames", "rx_bytes", "rx_fcs_error", "rx_runt", "rx_oversize",
    "rx_truncated", "rx_malformed", "rx_not_ecpri", "rx_unsupported",
    "rx_fragment", "rx_unknown_eaxc", "rx_duplicate", "rx_seq_gap",
    "rx_horizon", "rx_time_invalid", "rx_store_full", "rx_closed",
    "rx_cplane", "rx_uplane", "rx_sections", "rx_overflow",
]

TX_COUNTERS = [
    "tx_frames", "tx_bytes", "tx_late", "tx_bad_frame", "tx_inverted_fcs",
    "tx_underrun", "tx_time_step", "q_full", "out_of_order", "sec_straddle",
    "sec_filtered", "msg_empty", "tx_flushed", "late_queue",
]

EAXC_COUNTERS = ["messages", "sections", "drops"]


def rx_counter_addr(name):
    return REG_RX_COUNTERS + RX_COUNTERS.index(name)


def port_reg(port, offset):
    return REG_PORT_BASE + port * REG_PORT_STRIDE + offset


def tx_counter_addr(port, name):
    return port_reg(port, PR_COUNTERS + TX_COUNTERS.index(name))


def eaxc_counter_addr(index, name):
    return REG_EAXC_COUNTERS + 4 * index + EAXC_COUNTERS.index(name)


def counter_name(addr):
    """Readable name of a counter address, for messages."""
    if REG_RX_COUNTERS <= addr < REG_RX_COUNTERS + len(RX_COUNTERS):
        return RX_COUNTERS[addr - REG_RX_COUNTERS]
    if REG_EAXC_COUNTERS <= addr < REG_EAXC_COUNTERS + 4 * EAXC_ENTRIES:
        index, k = divmod(addr - REG_EAXC_COUNTERS, 4)
        if k < len(EAXC_COUNTERS):
            return "eaxc%d.%s" % (index, EAXC_COUNTERS[k])
    if addr >= REG_PORT_BASE:
        port, offset = divmod(addr - REG_PORT_BASE, REG_PORT_STRIDE)
        k = offset - PR_COUNTERS
        if port < NUM_PORTS and 0 <= k < len(TX_COUNTERS):
            return "port%d.%s" % (port, TX_COUNTERS[k])
    return "reg%04x" % addr


# =============================================================================
# Decoded configuration
# =============================================================================

@dataclass
class FilterEntry:
    enable_c: bool = False
    enable_u: bool = False
    section_lo: int = 0
    section_hi: int = 0
    prb_lo: int = 0
    prb_hi: int = 0
    egress_eaxc: int = 0

    def full_range(self):
        return (self.section_lo == 0 and self.section_hi == 4095
                and self.prb_lo == 0 and self.prb_hi == 1023)


@dataclass
class PortConfig:
    enable: bool = False
    da: int = 0
    sa: int = 0
    vlan_id: int = 0
    win_open: list = field(default_factory=lambda: [0] * NUM_CLASSES)
    win_close: list = field(default_factory=lambda: [0] * NUM_CLASSES)
    filters: list = field(default_factory=lambda: [FilterEntry() for _ in range(EAXC_ENTRIES)])


@dataclass
class Config:
    ingress_enable: bool = False
    numerology: int = 0
    horizon_units: int = 0
    guard_ns: int = GUARD_DEFAULT_NS
    uplane_comp_present: bool = False
    uplane_comp_default: int = 0
    tod_next_sec: int = 0
    tod_written: bool = False
    trim: int = None               # signed, 2^-32 ns per tx cycle, None until written
    eaxc_match: list = field(default_factory=lambda: [None] * EAXC_ENTRIES)
    ports: list = field(default_factory=lambda: [PortConfig() for _ in range(NUM_PORTS)])

    def eaxc_index(self, eaxc):
        for index, value in enumerate(self.eaxc_match):
            if value is not None and value == eaxc:
                return index
        return None

    def lifetime_ns(self):
        widest = max(p.win_open[c] for p in self.ports if p.enable
                     for c in range(NUM_CLASSES)) if any(p.enable for p in self.ports) else 0
        return (self.horizon_units + widest) * UNITS_NS + LIFETIME_MARGIN_NS


class RegisterError(ValueError):
    pass


def apply_write(cfg, addr, data):
    """Apply one register write to cfg. Unknown or read-only addresses raise."""
    data &= 0xFFFFFFFF
    if addr == REG_CONTROL:
        cfg.ingress_enable = bool(data >> CTRL_INGRESS_EN & 1)
        if data & 0x7:
            raise RegisterError("soft reset bits belong in a reset item, not a reg write")
    elif addr == REG_NUMEROLOGY:
        cfg.numerology = data & 1
    elif addr == REG_HORIZON:
        cfg.horizon_units = data & 0xFFFF
    elif addr == REG_GUARD:
        cfg.guard_ns = data & 0xFFFF
    elif addr == REG_UPLANE_COMP:
        cfg.uplane_comp_present = bool(data >> 8 & 1)
        cfg.uplane_comp_default = data & 0xFF
    elif addr == REG_TOD_NEXT_SEC:
        cfg.tod_next_sec = data
        cfg.tod_written = True
    elif addr == REG_TRIM:
        cfg.trim = data - (1 << 32) if data >> 31 else data
    elif addr == REG_IRQ_MASK:
        pass
    elif REG_EAXC_MATCH <= addr < REG_EAXC_MATCH + EAXC_ENTRIES:
        index = addr - REG_EAXC_MATCH
        cfg.eaxc_match[index] = (data & 0xFFFF) if data >> 16 & 1 else None
    elif REG_PORT_BASE <= addr < REG_PORT_BASE + NUM_PORTS * REG_PORT_STRIDE:
        port, offset = divmod(addr - REG_PORT_BASE, REG_PORT_STRIDE)
        pc = cfg.ports[port]
        if offset == PR_ENABLE:
            pc.enable = bool(data & 1)
        elif offset == PR_DA_HI:
            pc.da = (pc.da & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif offset == PR_DA_LO:
            pc.da = (pc.da & ~0xFFFFFFFF) | data
        elif offset == PR_SA_HI:
            pc.sa = (pc.sa & 0xFFFFFFFF) | (data & 0xFFFF) << 32
        elif offset == PR_SA_LO:
            pc.sa = (pc.sa & ~0xFFFFFFFF) | data
        elif offset == PR_VLAN:
            pc.vlan_id = data & 0xFFF
        elif PR_WIN <= offset < PR_WIN + 2 * NUM_CLASSES:
            cls, which = divmod(offset - PR_WIN, 2)
            (pc.win_close if which else pc.win_open)[cls] = data & 0xFFFF
        elif PR_FILTER_A <= offset < PR_FILTER_A + EAXC_ENTRIES:
            entry = pc.filters[offset - PR_FILTER_A]
            entry.enable_c = bool(data >> 31 & 1)
            entry.enable_u = bool(data >> 30 & 1)
            entry.section_hi = data >> 16 & 0xFFF
            entry.section_lo = data & 0xFFF
        elif PR_FILTER_B <= offset < PR_FILTER_B + EAXC_ENTRIES:
            entry = pc.filters[offset - PR_FILTER_B]
            entry.prb_hi = data >> 16 & 0x3FF
            entry.prb_lo = data & 0x3FF
        elif PR_REMAP <= offset < PR_REMAP + EAXC_ENTRIES:
            pc.filters[offset - PR_REMAP].egress_eaxc = data & 0xFFFF
        else:
            raise RegisterError("no writable port register at 0x%04x" % addr)
    else:
        raise RegisterError("no writable register at 0x%04x" % addr)


# =============================================================================
# Encoders for the stream generator
# =============================================================================

def filter_a(enable_c, enable_u, section_lo=0, section_hi=4095):
    return (int(enable_c) << 31 | int(enable_u) << 30
            | (section_hi & 0xFFF) << 16 | (section_lo & 0xFFF))


def filter_b(prb_lo=0, prb_hi=1023):
    return (prb_hi & 0x3FF) << 16 | (prb_lo & 0x3FF)


def eaxc_match(eaxc):
    return 1 << 16 | (eaxc & 0xFFFF)


def mac_words(mac):
    return mac >> 32 & 0xFFFF, mac & 0xFFFFFFFF


def reset_registers():
    """(address, mask, value) of every register and table word with a reset
    value, counters apart. TOD_SEC, TOD_NS and the history entries have none,
    and STATUS depends on the clocks and the time base."""
    rows = [(REG_ID, ID_VALUE), (REG_VERSION, VERSION_VALUE), (REG_GUARD, GUARD_DEFAULT_NS)]
    rows += [(addr, 0) for addr in (REG_CONTROL, REG_IRQ_MASK, REG_DROPPED, REG_PHY_CONTROL,
                                     REG_NUMEROLOGY, REG_HORIZON, REG_UPLANE_COMP,
                                     REG_TOD_NEXT_SEC, REG_TRIM)]
    rows += [(REG_MDIO + i, 0) for i in range(MDIO_REGISTERS)]
    rows += [(REG_EAXC_MATCH + i, 0) for i in range(EAXC_ENTRIES)]
    rows += [(REG_EAXC_COUNTERS + 4 * i + len(EAXC_COUNTERS), 0) for i in range(EAXC_ENTRIES)]
    rows += [(REG_HIST_COUNT + h, 0) for h in range(NUM_HISTORIES)]
    for port in range(NUM_PORTS):
        offsets = [PR_ENABLE, PR_DA_HI, PR_DA_LO, PR_SA_HI, PR_SA_LO, PR_VLAN]
        offsets += [PR_WIN + i for i in range(2 * NUM_CLASSES)]
        for table in (PR_FILTER_A, PR_FILTER_B, PR_REMAP):
            offsets += [table + i for i in range(EAXC_ENTRIES)]
        rows += [(port_reg(port, offset), 0) for offset in offsets]
    return sorted((addr, 0xFFFFFFFF, value) for addr, value in rows)


def all_counter_addrs():
    addrs = [REG_RX_COUNTERS + i for i in range(len(RX_COUNTERS))]
    for port in range(NUM_PORTS):
        addrs += [tx_counter_addr(port, n) for n in TX_COUNTERS]
    for index in range(EAXC_ENTRIES):
        addrs += [eaxc_counter_addr(index, n) for n in EAXC_COUNTERS]
    return addrs
