#!/usr/bin/env python3
# =============================================================================
# gen_streams.py : writes the test streams and their predictions
# =============================================================================

import argparse
import math
import os
import random
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "refmodel"))

from fhref import Item, Stream, read_stream, run_model, write_expect, write_stream  # noqa: E402
from fhref import frames as fr  # noqa: E402
from fhref import regmap as rm  # noqa: E402
from fhref.airtime import LocalClock, next_symbol  # noqa: E402
from fhref.model import (DU_LOSS_DETECT_NS, DU_STABLE_NS, FAST, MAX_WIRE, REOPEN_UNCERTAIN_NS,  # noqa: E402
                         SLOW, START_THRESHOLD, Run, expect_copy, fate_sums)
from fhref.model import ADDRESS_MASKS, address_registers  # noqa: E402
from fhref.streamio import Expect  # noqa: E402
from fhref.model import DU_LOSS_LATEST_NS, RX_END_CYCLES  # noqa: E402

MID_BUILD_NS = 800.0
TRAFFIC_AFTER_VALID_NS = 3000.0
SIZE_LIMIT = 2_000_000
BFP9 = 0x91
BFP14 = 0xE1
PLAIN16 = 0x00


def units(us):
    return round(us * 1000 / rm.UNITS_NS)


# =============================================================================
# Configuration
# =============================================================================

class PortSetup:
    def __init__(self, index):
        self.index = index
        self.enable = True
        self.vlan = 100 + index
        self.windows = {c: (150.0, 50.0) for c in range(rm.NUM_CLASSES)}
        self.filters = {}

    def take(self, eaxc_index, c=True, u=True, sections=(0, 4095), prbs=(0, 1023)):
        self.filters[eaxc_index] = (c, u, sections, prbs)


class Setup:
    def __init__(self, mu=1, horizon_us=200.0, guard_ns=256, comp_present=False,
                 comp_default=BFP9, tod=1000, trim=0):
        self.mu = mu
        self.horizon_us = horizon_us
        self.guard_ns = guard_ns
        self.comp_present = comp_present
        self.comp_default = comp_default
        self.tod = tod
        self.trim = trim
        self.eaxcs = []
        self.ports = [PortSetup(p) for p in range(rm.NUM_PORTS)]

    def add_eaxc(self, eaxc):
        self.eaxcs.append(eaxc)
        return len(self.eaxcs) - 1

    def every_port_takes_all(self):
        for port in self.ports:
            for index in range(len(self.eaxcs)):
                port.take(index)

    def windows(self, table):
        for port in self.ports:
            port.windows = dict(table)

    @staticmethod
    def egress(port, index):
        return 0x8000 | port << 8 | index

    def regs(self):
        regs = [
            (rm.REG_NUMEROLOGY, self.mu),
            (rm.REG_HORIZON, units(self.horizon_us)),
            (rm.REG_UPLANE_COMP, int(self.comp_present) << 8 | self.comp_default),
        ]

        # A stream is far shorter than the second a measured interval needs, so
        # TRIM is written before the load and the time is valid 2,048 tx cycles
        # after the first PPS edge.
        if self.trim is not None:
            regs.append((rm.REG_TRIM, self.trim & 0xFFFFFFFF))
        regs.append((rm.REG_TOD_NEXT_SEC, self.tod))
        if self.guard_ns != rm.GUARD_DEFAULT_NS:
            regs.append((rm.REG_GUARD, self.guard_ns))
        for index, eaxc in enumerate(self.eaxcs):
            regs.append((rm.REG_EAXC_MATCH + index, rm.eaxc_match(eaxc)))
        for port in self.ports:
            p = port.index
            if not port.enable and not port.filters:
                continue
            regs.append((rm.port_reg(p, rm.PR_ENABLE), int(port.enable)))
            da_hi, da_lo = rm.mac_words(0x02005E100000 | p)
            sa_hi, sa_lo = rm.mac_words(0x02005E200000 | p)
            regs += [(rm.port_reg(p, rm.PR_DA_HI), da_hi), (rm.port_reg(p, rm.PR_DA_LO), da_lo),
                     (rm.port_reg(p, rm.PR_SA_HI), sa_hi), (rm.port_reg(p, rm.PR_SA_LO), sa_lo),
                     (rm.port_reg(p, rm.PR_VLAN), port.vlan)]
            for c in range(rm.NUM_CLASSES):
                open_us, close_us = port.windows[c]
                regs.append((rm.port_reg(p, rm.PR_WIN + 2 * c), units(open_us)))
                regs.append((rm.port_reg(p, rm.PR_WIN + 2 * c + 1), units(close_us)))
            for index, (c, u, sections, prbs) in sorted(port.filters.items()):
                regs.append((rm.port_reg(p, rm.PR_FILTER_A + index), rm.filter_a(c, u, *sections)))
                regs.append((rm.port_reg(p, rm.PR_FILTER_B + index), rm.filter_b(*prbs)))
                regs.append((rm.port_reg(p, rm.PR_REMAP + index), self.egress(p, index)))
        regs.append((rm.REG_CONTROL, 1 << rm.CTRL_INGRESS_EN))
        return regs


# =============================================================================
# Traffic
# =============================================================================

class Traffic:
    """Places DU frames in time and gives each message its air time."""

    def __init__(self, setup, du_ppm=0.0, ref_ppm=0.0, t_pps=1000.0, seed=1):
        self.setup = setup
        self.du_ppm = du_ppm
        self.ref_ppm = ref_ppm
        self.clock = LocalClock(ref_ppm, trim=setup.trim)
        self.clock.pps(t_pps, setup.tod)
        self.items = [Item("pps", t_pps)]
        self.byte_ns = 8.0 / (1.0 + du_ppm * 1e-6)
        self.t_next = t_pps + self.clock.settle_ns + TRAFFIC_AFTER_VALID_NS
        self.seq = defaultdict(int)
        self.rng = random.Random(seed)
        self.notes = []

    # message builders: each returns a function of (fields, seq) giving the frame
    # without padding and FCS

    def uplane(self, eaxc, sections, vlan=None, direction=1, e_bit=1, revision=1,
               payload_extra=0, payload_size=None):
        setup = self.setup
        seed = self.rng.randrange(1 << 20)

        def build(fields, seq):
            app = fr.app_header(direction, *fields)
            body = fr.uplane_body(app, sections, setup.comp_present, setup.comp_default, seed)
            size = payload_size if payload_size is not None else 4 + len(body)
            msg = fr.ecpri_header(fr.MSG_IQ, body, eaxc, seq, revision=revision, e_bit=e_bit,
                                  payload_size=size) + bytes(payload_extra)
            return fr.ethernet_header(0x02005E000001, 0x02005E000002, vlan) + msg
        return build, (eaxc, fr.PLANE_U)

    def cplane(self, eaxc, sections, direction=1, section_type=1, vlan=None, num_sections=None):
        def build(fields, seq):
            app = fr.app_header(direction, *fields)
            body = fr.cplane_body(app, sections, section_type=section_type if section_type in (1, 3) else 1,
                                  num_sections=num_sections)
            if section_type not in (1, 3):
                body = body[:5] + bytes([section_type]) + body[6:]
            msg = fr.ecpri_header(fr.MSG_RTC, body, eaxc, seq)
            return fr.ethernet_header(0x02005E000001, 0x02005E000002, vlan) + msg
        return build, (eaxc, fr.PLANE_C)

    def place(self, message, delta_us, at=None, exact=False, gap_bytes=12, seq=None,
              mutate=None, rxerr=None, fields=None, pad=True):
        """Append a frame. delta_us is the air time less the local time at its header.

        With exact, the frame is moved later so that delta is met exactly;
        otherwise the air time is the next symbol start at least delta away.
        """
        build, key = message
        t = max(self.t_next, at or 0.0)
        header_delay = self.header_delay(message)
        local = self.clock.local(t + header_delay)
        air, frame_id, subframe, slot, symbol = next_symbol(self.setup.mu, int(local + delta_us * 1000))
        if exact:
            t = self.clock.sim_time(air - delta_us * 1000) - header_delay
        if fields is not None:
            frame_id, subframe, slot, symbol = fields
        if seq is None:
            seq = self.seq[key]
            self.seq[key] = (seq + 1) & 0xFF
        data = build((frame_id, subframe, slot, symbol), seq)
        if pad:
            data = fr.pad60(data)
        frame = fr.with_fcs(data)
        if mutate is not None:
            frame = mutate(frame)
        if rxerr is None:
            self.items.append(Item("frame", t, data=frame))
        else:
            self.items.append(Item("rxerr", t, data=frame, byte=rxerr))
        self.t_next = t + (8 + len(frame) + gap_bytes) * self.byte_ns
        self.last_air = air
        return t

    def header_delay(self, message):
        """Frame start to the builder's step on the application header."""
        build, _ = message
        probe = build((0, 0, 0, 0), 0)
        parsed = fr.parse(probe, self.setup.comp_present, self.setup.comp_default, self.setup.mu)
        return (8 + (parsed.header_end or 26)) * self.byte_ns + MID_BUILD_NS

    def idle(self, us):
        self.t_next += us * 1000

    def event(self, item):
        self.items.append(item)

    def stream(self, end_after_us=30.0):
        stream = Stream()
        stream.regs = self.setup.regs()
        stream.du_ppm = self.du_ppm
        stream.ref_ppm = self.ref_ppm
        end = self.t_next + end_after_us * 1000
        stream.items = sorted(self.items, key=lambda item: item.t) + [Item("end", end)]
        return stream


# =============================================================================
# Frame corruptions
# =============================================================================

def flip_bit(offset):
    def mutate(frame):
        data = bytearray(frame)
        data[offset] ^= 0x10
        return bytes(data)
    return mutate


def truncate(length):
    def mutate(frame):
        return fr.with_fcs(frame[:length])
    return mutate


# =============================================================================
# Full-rate traffic used by several streams
# =============================================================================

ON_TIME_WINDOWS = {0: (150.0, 50.0), 1: (150.0, 50.0), 2: (150.0, 50.0)}


def full_rate_setup(comp_present=False):
    setup = Setup(horizon_us=200.0, comp_present=comp_present)
    for eaxc in (0x1001, 0x1002, 0x2001, 0x2002):
        setup.add_eaxc(eaxc)
    setup.every_port_takes_all()
    setup.windows(ON_TIME_WINDOWS)
    return setup


def full_rate_traffic(traffic, duration_us, long_only=False, delta_us=70.0):
    rng = traffic.rng
    eaxcs = traffic.setup.eaxcs
    section_head = 6 if traffic.setup.comp_present else 4
    t_stop = traffic.t_next + duration_us * 1000
    while traffic.t_next < t_stop:
        eaxc = rng.choice(eaxcs)
        vlan = (rng.randrange(8), 0, 7) if rng.random() < 0.5 else None
        if long_only or rng.random() < 0.7:
            size = 1518 if long_only else rng.choice([1518, 1518, rng.randint(100, 1518)])
            if vlan is None and size == 1518 and long_only:
                size = 1514
            head = 26 + (4 if vlan else 0)
            body = size - head
            sections = []
            prb = 0
            while body >= section_head + 28:
                count = min(255, (body - section_head) // 28)
                if not long_only and len(sections) < 3 and count > 20 and rng.random() < 0.5:
                    count = rng.randint(10, count - 5)
                sections.append(fr.USection(len(sections) * 16, prb, count, BFP9))
                prb += count
                body -= section_head + count * 28
            traffic.place(traffic.uplane(eaxc, sections, vlan=vlan), delta_us)
        else:
            section_type = rng.choice([1, 3])
            count = rng.randint(1, 12)
            sections = [fr.CSection(i, 20 * i, 20, beam_id=rng.randrange(1 << 15)) for i in range(count)]
            direction = rng.choice([1, 1, 0])
            traffic.place(traffic.cplane(eaxc, sections, direction=direction,
                                         section_type=section_type, vlan=vlan), delta_us)


# =============================================================================
# Streams
# =============================================================================

def full_rate(seed, duration_us=250.0):
    traffic = Traffic(full_rate_setup(), seed=seed)
    full_rate_traffic(traffic, duration_us)
    return traffic.stream(), "every port takes every section, mixed C-plane and U-plane at line rate"


def full_rate_5ms(seed):
    stream, _ = full_rate(seed, duration_us=5000.0)
    return stream, "5 ms at line rate, every port takes every section"


def du_fast_ref_slow(seed):
    traffic = Traffic(full_rate_setup(), du_ppm=100.0, ref_ppm=-100.0, seed=seed)
    full_rate_traffic(traffic, 250.0, long_only=True)
    return traffic.stream(), "DU clock +100 ppm, reference -100 ppm, maximum frames at line rate"


def du_fast_ref_slow_long(seed):
    setup = full_rate_setup()
    traffic = Traffic(setup, du_ppm=100.0, ref_ppm=-100.0, seed=seed)
    full_rate_traffic(traffic, 24000.0, long_only=True, delta_us=66.5)
    return traffic.stream(), ("DU clock +100 ppm, reference -100 ppm for 24 ms; without gap"
                              " shortening the backlog would pass the window slack")


def du_slow(seed):
    traffic = Traffic(full_rate_setup(), du_ppm=-100.0, ref_ppm=100.0, seed=seed)
    full_rate_traffic(traffic, 250.0)
    return traffic.stream(), "DU clock -100 ppm, reference +100 ppm, full rate"


def filtered_mix(seed):
    setup = Setup(horizon_us=200.0, comp_present=True)
    idx0 = setup.add_eaxc(0x1001)
    idx1 = setup.add_eaxc(0x1002)
    idx2 = setup.add_eaxc(0x2003)
    ports = setup.ports
    ports[0].take(idx0)
    ports[0].take(idx1)
    ports[1].take(idx0, c=False)
    ports[2].take(idx1, u=False)
    ports[3].take(idx0, sections=(0, 99))
    ports[4].take(idx0, prbs=(0, 105))
    ports[4].take(idx1, prbs=(0, 105))
    ports[5].take(idx0, prbs=(106, 272))
    ports[5].take(idx1, prbs=(106, 272))
    ports[6].take(idx1, sections=(100, 4095), prbs=(50, 200))
    ports[7].take(idx0)
    ports[7].enable = False
    ports[8].take(idx2)
    ports[8].take(idx0, u=False, prbs=(0, 49))
    ports[9].take(idx0, c=False, prbs=(0, 19))
    for p, port in enumerate(ports):
        port.windows = {0: (160.0, 40.0 + p), 1: (170.0, 45.0 + p), 2: (140.0, 30.0 + 2 * p)}

    traffic = Traffic(setup, seed=seed)
    rng = traffic.rng
    edges = [0, 20, 50, 106, 150, 200, 273]
    comps = [BFP9, BFP14, PLAIN16]
    for number in range(30):
        eaxc = rng.choice([0x1001, 0x1001, 0x1002, 0x2003])
        vlan = (3, 0, 9) if eaxc == 0x2003 or rng.random() < 0.3 else None
        count = rng.randint(1, 5)
        starts = sorted(rng.sample(edges[:-1], count))
        if rng.random() < 0.5:
            sections = []
            for i, start in enumerate(starts):
                stop = edges[edges.index(start) + 1]
                if rng.random() < 0.25:
                    stop = min(273, stop + rng.randint(1, 10))
                size = min(stop - start, 8)
                sections.append(fr.USection(rng.choice([i, 50 + i, 120 + i]), start, size, rng.choice(comps)))
            while sum(s.num_prb * fr.prb_bytes(s.comp_hdr) + 6 for s in sections) > 1400:
                sections.pop()
            traffic.place(traffic.uplane(eaxc, sections, vlan=vlan), 60.0, gap_bytes=300)
        else:
            sections = []
            for i, start in enumerate(starts):
                stop = edges[edges.index(start) + 1]
                if rng.random() < 0.25:
                    stop = min(273, stop + rng.randint(1, 10))
                sections.append(fr.CSection(rng.choice([i, 60 + i, 200 + i]), start, stop - start))
            traffic.place(traffic.cplane(eaxc, sections, direction=rng.choice([0, 1]),
                                         section_type=rng.choice([1, 3]), vlan=vlan), 80.0, gap_bytes=300)
    return traffic.stream(), "ports take different eAxCs, sectionId ranges and PRB windows, with straddles"


def early_late_dup_corrupt(seed):
    setup = Setup(horizon_us=250.0)
    idx_u = setup.add_eaxc(0x1001)
    idx_c = setup.add_eaxc(0x1002)
    setup.add_eaxc(0x1003)
    for port in setup.ports[:6]:
        port.take(idx_u)
        port.take(idx_c)
        port.take(2)
    for port in setup.ports[6:]:
        port.take(idx_u, prbs=(0, 105))
        port.take(idx_c, prbs=(0, 105))
        port.take(2, prbs=(0, 105))
    setup.windows({0: (150.0, 50.0), 1: (150.0, 50.0), 2: (120.0, 40.0)})
    traffic = Traffic(setup, seed=seed)
    rng = traffic.rng

    def u_long(eaxc=0x1001, prbs=24, **kw):
        half = prbs // 2
        return traffic.uplane(eaxc, [fr.USection(1, 0, half, BFP9), fr.USection(2, half, prbs - half, BFP9)], **kw)

    def c_short(eaxc=0x1002, n=3, **kw):
        return traffic.cplane(eaxc, [fr.CSection(i, 30 * i, 30) for i in range(n)], **kw)

    # On-time and immediate cases first. An early message is queued ahead of every
    # later message of its class, so the early ones come last and open in order.
    gap = 100
    traffic.place(u_long(), 60.0, gap_bytes=gap)                                 # on time
    traffic.place(c_short(), 80.0, gap_bytes=gap)                                # on time, C-plane
    traffic.place(u_long(), 10.0, gap_bytes=gap, exact=True)                     # late, window closed
    traffic.place(traffic.uplane(0x1003, [fr.USection(1, 0, 50, BFP9)]), 47.0,
                  gap_bytes=gap, exact=True)                                     # window closes mid copy
    traffic.place(u_long(), 60.0, gap_bytes=gap)
    key = (0x1001, fr.PLANE_U)
    traffic.place(u_long(), 60.0, gap_bytes=gap, seq=(traffic.seq[key] - 1) & 0xFF)  # duplicate
    traffic.place(u_long(prbs=30), 60.0, gap_bytes=gap, mutate=flip_bit(700))    # bad FCS, started
    traffic.place(u_long(prbs=30), 60.0, gap_bytes=gap, mutate=truncate(800))    # truncated, started
    long_c = [fr.CSection(i, i % 100, 1) for i in range(60)]
    long_c[58].ef = 1
    traffic.place(traffic.cplane(0x1002, long_c), 80.0, gap_bytes=gap)           # ef set, started
    traffic.place(u_long(prbs=4), 300.0, gap_bytes=gap)                          # beyond the horizon
    traffic.place(u_long(prbs=4, eaxc=0x7777), 60.0, gap_bytes=gap)              # unknown eAxC
    not_ecpri = fr.ethernet_header(0x02005E000001, 0x02005E000002)[:12] + b"\x08\x00" + bytes(200)
    traffic.place((lambda fields, seq: not_ecpri, ("ip", 0)), 60.0, gap_bytes=gap)
    traffic.place(u_long(prbs=4, e_bit=0), 60.0, gap_bytes=gap)                  # fragment
    traffic.place(u_long(prbs=4, revision=2), 60.0, gap_bytes=gap)               # revision 2
    traffic.place(u_long(prbs=4, direction=0), 60.0, gap_bytes=gap)              # uplink U-plane
    traffic.place(c_short(section_type=5), 80.0, gap_bytes=gap)                  # section type 5
    traffic.place(u_long(prbs=4), 60.0, gap_bytes=gap, fields=(0, 0, 0, 14))     # symbolId 14
    traffic.place(u_long(), 60.0, gap_bytes=gap)
    traffic.place(c_short(n=rng.randint(1, 4)), 80.0, gap_bytes=gap)

    # Early messages, each opening no sooner than the one before. A short bad frame
    # is sent early too, because on time its start would race its status.
    traffic.place(u_long(), 140.0, gap_bytes=gap)                    # early
    traffic.place(u_long(), 140.0, gap_bytes=gap, mutate=flip_bit(500))  # bad FCS, queued
    traffic.place(u_long(), 140.0, gap_bytes=gap, rxerr=100)         # RX_ER, queued
    big = [fr.USection(1, 0, 54, BFP9)]
    traffic.place(traffic.uplane(0x1001, big, vlan=(0, 0, 5)), 140.0, gap_bytes=gap)  # oversize
    traffic.place(traffic.uplane(0x1001, [fr.USection(3, 0, 10, BFP9)], payload_extra=12),
                  140.0, gap_bytes=gap)                              # payload size mismatch
    traffic.place(c_short(num_sections=4), 170.0, gap_bytes=gap)     # numberOfSections
    zero = [fr.CSection(0, 0, 10), fr.CSection(1, 10, 0)]
    traffic.place(traffic.cplane(0x1002, zero), 170.0, gap_bytes=gap)            # numPrb 0
    traffic.place(traffic.cplane(0x1002, [fr.CSection(0, 0, 10)]), 170.0, gap_bytes=gap, pad=False)  # runt
    traffic.place(u_long(), 140.0, gap_bytes=gap)                    # early
    return traffic.stream(end_after_us=60.0), "early, on-time, late, duplicated and corrupted messages"


def interleaved_classes(seed):
    setup = Setup(horizon_us=300.0)
    setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    setup.every_port_takes_all()
    setup.windows({0: (200.0, 60.0), 1: (250.0, 100.0), 2: (120.0, 30.0)})
    traffic = Traffic(setup, seed=seed)
    rng = traffic.rng

    def u(n=40):
        return traffic.uplane(0x1001, [fr.USection(1, 0, n, BFP9)])

    def c(direction):
        return traffic.cplane(0x1002, [fr.CSection(i, 20 * i, 20) for i in range(4)], direction=direction)

    traffic.place(u(), 150.0, exact=True)                           # early head, opens 30 us later
    traffic.place(c(1), 100.0, at=traffic.t_next + 5000.0)         # on time behind it
    traffic.place(c(0), 150.0)                                      # uplink C-plane on time
    traffic.place(u(20), 75.0)                                      # opens before its predecessor
    traffic.idle(30.0)
    for _ in range(25):
        kind = rng.choice(["u", "u", "c1", "c0"])
        if kind == "u":
            traffic.place(u(rng.randint(5, 50)), rng.choice([40.0, 60.0]), gap_bytes=40)
        else:
            delta = rng.choice([80.0, 120.0]) if kind == "c1" else rng.choice([130.0, 170.0])
            traffic.place(c(int(kind == "c1")), delta, gap_bytes=40)
    return traffic.stream(end_after_us=40.0), "C-plane downlink, uplink and U-plane interleaved, early head"


def latency_idle_1522(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows({0: (150.0, 50.0), 1: (150.0, 50.0), 2: (150.0, 50.0)})
    traffic = Traffic(setup, seed=seed)
    guard = setup.guard_ns
    for vlan in ((0, 0, 7), None, (5, 1, 12)):
        size = 1518 - (4 if vlan else 0)
        sections = [fr.USection(1, 0, (size - 26 - (4 if vlan else 0) - 4) // 28, BFP9)]
        message = traffic.uplane(0x1001, sections, vlan=vlan)
        length = len(fr.pad60(message[0]((0, 0, 0, 0), 0))) + 4
        # The window closes so that a copy leaving 9.95 us after its frame arrived ends
        # exactly at the close less the guard, so the window itself checks the latency.
        header_end = 30 if vlan else 26
        header_delay = (8 + header_end) * traffic.byte_ns + MID_BUILD_NS
        wire = (8 + length) * 8
        delta = 50.0 + (guard + wire + 9950 - header_delay) / 1000
        traffic.place(message, delta, exact=True, at=traffic.t_next + 20000)
    return traffic.stream(end_after_us=30.0), "1522-byte frames on time at idle ports, latency bound by the window"


def bad_fcs_queued(seed):
    setup = Setup(horizon_us=300.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows({0: (150.0, 50.0), 1: (150.0, 50.0), 2: (150.0, 50.0)})
    traffic = Traffic(setup, seed=seed)
    sections = [fr.USection(1, 0, 53, BFP9)]
    traffic.place(traffic.uplane(0x1001, sections), 210.0, exact=True)
    traffic.place(traffic.uplane(0x1001, sections), 210.0, exact=True, mutate=flip_bit(1000))
    traffic.place(traffic.uplane(0x1001, sections), 210.0, exact=True, mutate=truncate(700))
    traffic.place(traffic.uplane(0x1001, sections), 210.0, exact=True)
    return traffic.stream(end_after_us=110.0), "bad frames queued long before their window are dropped"


def corrupt_seqid(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    message = traffic.uplane(0x1001, [fr.USection(1, 0, 40, BFP9)])
    gap = 200
    traffic.place(message, 70.0, seq=3, gap_bytes=gap)

    def corrupt(frame):
        data = bytearray(frame)
        data[20] = 5          # sequence ID 4 received as 5, FCS left as sent
        return bytes(data)
    traffic.place(message, 70.0, seq=4, mutate=corrupt, gap_bytes=gap)
    traffic.place(message, 70.0, seq=5, gap_bytes=gap)
    traffic.place(message, 70.0, seq=6, gap_bytes=gap)
    return traffic.stream(), "a corrupted sequence ID in a bad frame, then the good message with that ID"


def du_loss_midframe(seed):
    setup = full_rate_setup(comp_present=True)
    traffic = Traffic(setup, seed=seed)
    full_rate_traffic(traffic, 40.0)
    sections = [fr.USection(1, 0, 53, BFP9)]
    queued = [fr.CSection(i, 20 * i, 20) for i in range(4)]
    traffic.place(traffic.cplane(0x1001, queued), 190.0, exact=True)      # queued at the loss
    t = traffic.place(traffic.uplane(0x1002, sections), 70.0)
    loss = t + (8 + 700) * traffic.byte_ns
    traffic.event(Item("du_loss", loss, duration=50000.0))
    traffic.t_next = loss + 50000.0 + 100_000.0 + 15_000.0
    full_rate_traffic(traffic, 40.0)
    return traffic.stream(), "the DU clock stops for 50 us in mid-frame, then traffic resumes"


def min_flood_lifetime(seed):
    setup = Setup(horizon_us=613.0)
    idx = setup.add_eaxc(0x1001)
    idx_extra = setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(idx)
        port.take(idx_extra, prbs=(0, 99))
    setup.windows({0: (50.0, 4.0), 1: (50.0, 4.0), 2: (50.0, 4.0)})
    traffic = Traffic(setup, seed=seed)
    small = traffic.uplane(0x1001, [fr.USection(1, 0, 1, BFP9)])
    delta = 613.0 - 42.0

    # Start the flood just after local time plus delta has passed a symbol
    # start, so that the first window opens as late as the symbol grid allows.
    # The flood ahead of the held partial copies is then long enough that the
    # third of them overflows, while the two that fit leave room for the flood.
    header_delay = traffic.header_delay(small)
    passed = traffic.clock.local(traffic.t_next + header_delay) + delta * 1000
    air = next_symbol(setup.mu, int(passed))[0]
    traffic.t_next = traffic.clock.sim_time(air - delta * 1000 + rm.UNITS_NS) - header_delay
    t_first = traffic.place(small, delta)
    first_open = traffic.clock.sim_time(traffic.last_air - 50_000)

    # An entry leaves its queue when its window opens, so a legal flood alone peaks
    # near 810 of 1024 entries. Held partial copies of 93 entries each fill the
    # rest, the last one just before the first window opens, after which arrivals
    # and departures balance.
    burst = 4 * (8 + 1518 + 12) * traffic.byte_ns
    while traffic.t_next < first_open - burst - 2000:
        traffic.place(small, delta)
    sections = [fr.CSection(i, 0 if i % 2 == 0 else 200, 10) for i in range(180)]
    for _ in range(4):
        traffic.place(traffic.cplane(0x1002, sections), delta)
    while traffic.t_next < t_first + 700_000:
        traffic.place(small, delta)
    return traffic.stream(end_after_us=700.0), ("minimum frames held at the lifetime limit, then"
                                                " held partial copies until every queue is full")


# =============================================================================
# Directed streams for single review rows
# =============================================================================

IQ_WIDTH_1 = 0x10          # udIqWidth 1 without compression, 7-byte sections of one PRB
EVERY = ((0, 4095), (0, 1023))


def by_prb(lo, hi):
    return (0, 4095), (lo, hi)


def by_section(lo, hi):
    return (lo, hi), (0, 1023)


def take_table(setup, indices, table):
    for port, choices in zip(setup.ports, table):
        for index, choice in zip(indices, choices):
            if choice is not None:
                sections, prbs = choice
                port.take(index, sections=sections, prbs=prbs)


def scattered_sections(seed):
    setup = Setup(horizon_us=300.0, comp_default=IQ_WIDTH_1)
    indices = [setup.add_eaxc(eaxc) for eaxc in (0x1001, 0x1002, 0x1003, 0x1004)]

    # Section codes: the PRB start of section i is 100 x (i mod 5) in the first
    # C-plane message and 100 x (i mod 2) in the second and in the U-plane one,
    # so a PRB window picks every fifth, every other or a run of sections.
    # The last message has one 100-PRB section and then 140 small ones, of which
    # every twentieth is taken, so its start threshold is below its length.
    take_table(setup, indices, [
        (by_prb(100, 199), by_prb(100, 199), by_prb(100, 100), by_prb(0, 299)),
        (by_prb(0, 99), by_prb(0, 99), by_prb(0, 0), EVERY),
        (by_prb(100, 299), EVERY, EVERY, by_prb(200, 299)),
        (by_prb(0, 399), by_prb(100, 199), by_prb(100, 100), by_prb(0, 299)),
        (by_section(0, 89), by_section(1, 1), by_section(170, 179), EVERY),
        (by_prb(400, 499), by_prb(0, 99), by_prb(0, 0), by_prb(0, 99)),
        (EVERY, by_prb(100, 199), by_prb(100, 100), by_prb(200, 299)),
        (by_prb(300, 399), by_section(0, 178), by_prb(0, 0), by_prb(0, 299)),
        (((0, 99), (0, 99)), by_prb(0, 99), by_section(0, 99), by_section(1, 141)),
        (by_prb(200, 299), by_prb(100, 199), by_prb(100, 100), by_prb(0, 299)),
    ])
    setup.windows({0: (220.0, 20.0), 1: (220.0, 20.0), 2: (220.0, 20.0)})
    traffic = Traffic(setup, seed=seed)

    fifth = [fr.CSection(i, 100 * (i % 5), 10) for i in range(180)]
    other = [fr.CSection(i, 100 * (i % 2), 10) for i in range(180)]
    small = [fr.USection(i, 100 * (i % 2), 1, IQ_WIDTH_1) for i in range(180)]
    mixed = [fr.USection(0, 0, 100, IQ_WIDTH_1)] + \
        [fr.USection(1 + j, 200 if j % 20 == 10 else 300, 1, IQ_WIDTH_1) for j in range(140)]
    for _ in range(2):
        traffic.place(traffic.cplane(0x1001, fifth), 255.0)
        traffic.place(traffic.cplane(0x1002, other), 255.0)
        traffic.place(traffic.uplane(0x1003, small), 255.0)
        traffic.place(traffic.uplane(0x1004, mixed), 255.0)
    return traffic.stream(end_after_us=320.0), ("early partial copies of many scattered"
                                                " sections, start threshold 64 + 24 bytes per extent")


def selective_long_message(seed):
    setup = Setup(horizon_us=200.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports:
        port.take(index, prbs=(0, 44))
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    guard = setup.guard_ns
    close_ns = units(ON_TIME_WINDOWS[2][1]) * rm.UNITS_NS

    # The message of the review row (section A of 45 PRBs, section B of 7 PRBs
    # with its header at byte 1,290), then a tagged 1,522-byte frame whose
    # section A is followed by seven one-PRB sections. Every port takes only A.
    b3 = [fr.USection(1, 0, 45, BFP9), fr.USection(2, 45, 7, BFP9)]
    longest = [fr.USection(1, 0, 45, BFP9)] + [fr.USection(2 + k, 45 + k, 1, BFP9) for k in range(7)]
    for sections, vlan in ((b3, None), (longest, (0, 0, 7)), (b3, None)):
        message = traffic.uplane(0x1001, sections, vlan=vlan)
        header_end = 30 if vlan else 26
        copy_length = header_end + 4 + 45 * 28
        # The window closes so that the copy, started 9.95 us after its frame
        # began, ends at the close less the guard: the window checks the latency.
        header_delay = (8 + header_end) * traffic.byte_ns + MID_BUILD_NS
        wire = (8 + copy_length + 4) * 8
        delta = (close_ns + guard + wire + 9950 - header_delay) / 1000
        traffic.place(message, delta, exact=True, at=traffic.t_next + 20000)
    return traffic.stream(end_after_us=40.0), ("selective filter on long U-plane frames at idle"
                                               " ports, latency bound by the window")


def longest_first_piece(seed):
    setup = Setup(horizon_us=200.0, comp_present=True)
    index = setup.add_eaxc(0x1001)
    setup.ports[0].take(index, sections=(1, 1))
    setup.ports[1].take(index, sections=(1, 4))
    setup.ports[2].take(index, sections=(1, 1), prbs=(0, 60))
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)

    # Frames of 1,473 to 1,518 bytes whose first piece would be padded past
    # 1,518 bytes: closed by a long section at the start, the same behind a
    # section not taken, and a piece of most of the frame closed at its end.
    # Every fourth frame is tagged, one PRB shorter.
    def filler(sid, start, prbs):
        return fr.USection(sid, start, prbs, IQ_WIDTH_1)

    for prbs in range(1, 14, 2):
        layouts = ([fr.USection(1, 0, 51, BFP9), filler(2, 51, prbs)],
                   [filler(5, 0, 1), fr.USection(1, 1, 51, BFP9), filler(6, 52, max(1, prbs - 4))],
                   [filler(1, 0, prbs), filler(5, prbs, 1), fr.USection(3, prbs + 1, 51, BFP9)])
        for sections in layouts:
            vlan = None
            if prbs % 4 == 1 and sections[-1].num_prb > 1:
                last = sections[-1]
                sections = sections[:-1] + [fr.USection(last.section_id, last.start_prb,
                                                        last.num_prb - 1, last.comp_hdr)]
                vlan = (0, 0, 7)
            traffic.place(traffic.uplane(0x1001, sections, vlan=vlan), 70.0, at=traffic.t_next + 15000)

    # Back to back, each piece's header reaches the MAC only as the piece
    # before it leaves, with its data already in the port FIFO, so the MAC
    # holds it until it fits
    for _ in range(4):
        traffic.place(traffic.uplane(0x1001, [fr.USection(1, 0, 51, BFP9), filler(2, 51, 13)]), 70.0)
    return traffic.stream(end_after_us=200.0), ("first pieces whose padding would pass 1,518 bytes,"
                                                " held until they fit")


def frame_past_message(seed):
    setup = Setup(horizon_us=200.0, comp_present=True)
    index = setup.add_eaxc(0x1001)
    setup.ports[0].take(index, sections=(1, 3))
    setup.ports[1].take(index, sections=(1, 1))
    setup.ports[2].take(index)
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)

    # U-plane frames with 1 to 400 bytes after the payload, whose first
    # pieces are padded for the status from their ecpriPayload, twice each
    for extra in (1, 7, 60, 200, 400):
        count = (1300 - 26 - extra) // 62
        sections = [fr.USection(k + 1, 2 * k, 2, BFP9) for k in range(count)]
        for _ in range(2):
            traffic.place(traffic.uplane(0x1001, sections, payload_extra=extra), 70.0,
                          at=traffic.t_next + 15000)
    return traffic.stream(end_after_us=200.0), ("frames with bytes past their message, whose first"
                                                " pieces leave inverted without an underrun")


def dense_sections(seed):
    setup = Setup(horizon_us=300.0, comp_default=IQ_WIDTH_1)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports[:5]:
        port.take(index)
    for port in setup.ports[5:8]:
        port.take(index, prbs=(0, 99))
    for port in setup.ports[8:]:
        port.take(index, sections=(0, 99))
    setup.windows({0: (200.0, 20.0), 1: (200.0, 20.0), 2: (200.0, 20.0)})
    traffic = Traffic(setup, seed=seed)

    # 213 sections of 7 bytes fill an untagged frame to byte 1,517, the most a
    # frame can hold. 186 and 187 sections sit on either side of what a room
    # check of 190 records, short of the 215 needed, would admit.
    def sections(count):
        return [fr.USection(i, 100 * (i % 2), 1, IQ_WIDTH_1) for i in range(count)]
    for count, vlan in ((213, None), (186, None), (187, None), (212, (2, 0, 9)), (213, None)):
        traffic.place(traffic.uplane(0x1001, sections(count), vlan=vlan), 250.0)
    return traffic.stream(end_after_us=260.0), ("frames with the largest section count, 213"
                                                " sections of 7 bytes")


def short_early_copy(seed):
    setup = Setup(horizon_us=300.0)
    u_index = setup.add_eaxc(0x1001)
    c_index = setup.add_eaxc(0x1002)
    for port in setup.ports[:5]:
        port.take(u_index)
        port.take(c_index)
    for port in setup.ports[5:]:
        port.take(u_index, prbs=(0, 1))
        port.take(c_index, sections=(1, 7))
    # Downlink windows 3.5 us wide, so a copy that waits for more data than it
    # has leaves outside its window. The uplink class takes the later traffic.
    setup.windows({0: (30.0, 26.5), 1: (150.0, 50.0), 2: (30.0, 26.5)})
    traffic = Traffic(setup, seed=seed)

    def u(*prbs):
        start = [sum(prbs[:k]) for k in range(len(prbs))]
        return traffic.uplane(0x1001, [fr.USection(k, start[k], n, BFP9) for k, n in enumerate(prbs)])

    def c(count, direction=1):
        return traffic.cplane(0x1002, [fr.CSection(i, 20 * i, 20) for i in range(count)],
                              direction=direction)

    # Copies of 60 to 118 bytes, each alone in its port FIFO and complete when
    # it is read, so no later word can make up the start threshold
    for message in (u(1), c(3), c(5), u(2), c(7), c(8), u(1, 1), u(1, 2), c(1)):
        traffic.place(message, 60.0, exact=True)

    # On-time traffic afterwards shows that the ports still run
    for count in (3, 8, 12):
        traffic.place(c(count, direction=0), 70.0, gap_bytes=40)
    return traffic.stream(end_after_us=80.0), "copies shorter than the 88-byte threshold queued early"


def late_beyond_wrap(seed):
    setup = Setup(horizon_us=300.0)
    setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    setup.every_port_takes_all()
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    u = traffic.uplane(0x1001, [fr.USection(1, 0, 20, BFP9)])
    c = traffic.cplane(0x1002, [fr.CSection(i, 20 * i, 20) for i in range(3)])

    # 16.5 ms late is the row's Delta of -257,812 units, which modulo 2^18
    # reads as 277 us early. 16.7 ms would read as 77 us early, inside the
    # window, and 16.0 ms as 777 us, beyond the horizon.
    for late_us in (16500.0, 16700.0, 16000.0, 8500.0, 1000.0, 1.0, 1200000.0):
        traffic.place(u, 70.0, gap_bytes=100)
        traffic.place(u, -late_us, exact=True, gap_bytes=100)
        traffic.place(c, -late_us, exact=True, gap_bytes=100)
    traffic.place(c, 100.0)
    return traffic.stream(end_after_us=120.0), "messages up to 1.2 s late, beyond the 2^18-unit wrap"


def partial_flood_q_full(seed):
    setup = Setup(horizon_us=420.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports[:6]:
        port.take(index, prbs=(100, 199))
    for port in setup.ports[6:8]:
        port.take(index, prbs=(0, 99))
    setup.ports[8].take(index, sections=(0, 89))
    setup.ports[9].take(index)
    setup.windows({0: (200.0, 5.0), 1: (200.0, 5.0), 2: (200.0, 5.0)})
    traffic = Traffic(setup, seed=seed)

    # Every other section costs 93 or 92 entries a copy, so the eleventh copy
    # fills a queue of 1,024 and the rest are dropped before any window opens.
    sections = [fr.CSection(i, 100 * (i % 2), 10) for i in range(180)]
    for _ in range(13):
        traffic.place(traffic.cplane(0x1001, sections), 380.0)
    return traffic.stream(end_after_us=420.0), "partial copies of 93 entries at line rate fill the queues"


def pps_glitch(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    # Windows 3.5 us wide, so a time off by a few microseconds puts every
    # early copy outside its window
    setup.windows({0: (30.0, 26.5), 1: (30.0, 26.5), 2: (30.0, 26.5)})
    traffic = Traffic(setup, seed=seed)
    small = traffic.uplane(0x1001, [fr.USection(1, 0, 1, BFP9)])

    # A bounce 5 us after the good edge, before the time is valid
    traffic.event(Item("pps", 6000.0))
    for _ in range(4):
        traffic.place(small, 60.0, exact=True)
    # Bounces while the last copies above are queued, then more traffic
    traffic.idle(5.0)
    for offset in (0.0, 200.0, 400.0):
        traffic.event(Item("pps", traffic.t_next + offset))
    traffic.idle(10.0)
    for _ in range(4):
        traffic.place(small, 60.0, exact=True)
    return traffic.stream(end_after_us=80.0), "PPS bounces ignored before and after the time is valid"


def ingress_toggle(seed):
    setup = Setup(horizon_us=200.0)
    u_index = setup.add_eaxc(0x1001)
    c_index = setup.add_eaxc(0x1002)
    for port in setup.ports[:4]:
        port.take(u_index)
    for port in setup.ports[4:8]:
        port.take(c_index)
    setup.ports[8].take(u_index, prbs=(0, 29))
    setup.ports[9].take(c_index, u=False)
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    rng = traffic.rng

    def burst(count):
        for _ in range(count):
            if rng.random() < 0.5:
                prbs = rng.randint(10, 50)
                half = prbs // 2
                sections = [fr.USection(1, 0, half, BFP9), fr.USection(2, half, prbs - half, BFP9)]
                traffic.place(traffic.uplane(0x1001, sections), 70.0, gap_bytes=rng.randint(12, 200))
            else:
                sections = [fr.CSection(i, 20 * i, 20) for i in range(rng.randint(1, 8))]
                traffic.place(traffic.cplane(0x1002, sections), 80.0, gap_bytes=rng.randint(12, 200))

    # Writes between frames sit in 5 us of idle line, clear of the span in
    # which the gate may change.
    def write_control(enable, at=None):
        if at is None:
            traffic.idle(2.0)
            at = traffic.t_next
            traffic.idle(3.0)
        value = int(enable) << rm.CTRL_INGRESS_EN
        traffic.event(Item("write", at, address=rm.REG_CONTROL, value=value))

    burst(12)
    write_control(False)
    burst(8)
    write_control(True)
    burst(12)

    # The gate closes under a 1,500-byte frame in its window. Its whole
    # copies are on the wires by then and end with an inverted FCS, and the
    # partial copy of port 8 is dropped.
    long_frame = [fr.USection(1, 0, 26, BFP9), fr.USection(2, 26, 26, BFP9)]
    t = traffic.place(traffic.uplane(0x1001, long_frame), 70.0)
    write_control(False, at=t + 5000.0)
    burst(8)
    write_control(True)
    burst(12)
    return traffic.stream(end_after_us=90.0), "INGRESS_EN cleared between frames and inside one, then set"


# =============================================================================
# Resume after a DU loss
# =============================================================================

RESUME_LOSS_NS = 50_000.0
RESUME_TRAFFIC_US = 170.0


def du_resume(seed, point, minimum=False):
    setup = full_rate_setup()
    traffic = Traffic(setup, seed=seed)
    full_rate_traffic(traffic, 30.0, long_only=True)
    queued = [fr.CSection(i, 20 * i, 20) for i in range(4)]
    traffic.place(traffic.cplane(0x1001, queued), 190.0, exact=True)
    if point == "midframe":
        t = traffic.place(traffic.uplane(0x1002, [fr.USection(1, 0, 53, BFP9)]), 70.0)
        loss = t + (8 + 700) * traffic.byte_ns
    elif point == "gap":
        loss = traffic.t_next - 6 * traffic.byte_ns
    elif point == "gap_kept":
        loss = traffic.t_next - 2 * traffic.byte_ns
    else:
        loss = traffic.t_next + 1000.0
    traffic.event(Item("du_loss", loss, duration=RESUME_LOSS_NS))

    # Maximum frames back to back from the first edge of the returned clock,
    # so the first frame that ingress takes shows when it opened
    traffic.t_next = loss + RESUME_LOSS_NS
    if minimum:
        t_stop = traffic.t_next + RESUME_TRAFFIC_US * 1000
        while traffic.t_next < t_stop:
            eaxc = traffic.rng.choice(setup.eaxcs)
            traffic.place(traffic.uplane(eaxc, [fr.USection(1, 0, 1, BFP9)]), 70.0)
    else:
        full_rate_traffic(traffic, RESUME_TRAFFIC_US, long_only=True)
    return traffic.stream(end_after_us=30.0)


def du_resume_between(seed):
    return du_resume(seed, "idle"), ("the DU clock stops for 50 us between frames, then maximum"
                                     " frames back to back from its return")


def du_resume_gap(seed):
    return du_resume(seed, "gap"), ("the DU clock stops for 50 us 48 ns after a frame's last byte,"
                                    " which du_rx loses, then maximum frames back to back from its"
                                    " return")


def du_resume_gap_kept(seed):
    return du_resume(seed, "gap_kept"), ("the DU clock stops for 50 us 80 ns after a frame's last"
                                         " byte, which du_rx receives, then maximum frames back to"
                                         " back from its return")


def du_resume_minimum(seed):
    return du_resume(seed, "idle", minimum=True), ("the DU clock stops for 50 us between frames,"
                                                   " then minimum frames back to back from its return")


def du_resume_midframe(seed):
    return du_resume(seed, "midframe"), ("the DU clock stops for 50 us in mid-frame, then maximum"
                                         " frames back to back from its return")


def resume_outcomes(name, stream):
    """One model stream for each frame that may be the first taken after the loss.

    Ingress reopens at a frame start about 100 us after the clock returns, and
    the model refuses a frame within 10 us of that. Each outcome drops the frames
    ahead of its first taken frame and moves the model's reopening just before it.
    """
    loss = [item for item in stream.items if item.kind == "du_loss"][-1]
    back = loss.t + loss.duration
    reopen = back + DU_STABLE_NS
    later = [item for item in stream.items if item.kind == "frame" and item.t >= back]
    candidates = [item for item in later if abs(item.t - reopen) <= REOPEN_UNCERTAIN_NS]
    after = [item for item in later if item.t > reopen + REOPEN_UNCERTAIN_NS]
    require(candidates and after, name, "no frame near the reopening of ingress")
    outcomes = []
    for lead in candidates + after[:1]:
        model = Stream()
        model.regs, model.du_ppm, model.ref_ppm = stream.regs, stream.du_ppm, stream.ref_ppm
        for item in stream.items:
            if item is loss:
                duration = lead.t - REOPEN_UNCERTAIN_NS - 1.0 - DU_STABLE_NS - loss.t
                item = Item("du_loss", loss.t, duration=duration)
            elif item.kind == "frame" and back <= item.t < lead.t:
                continue
            model.items.append(item)
        outcomes.append((lead.t, model))
    return candidates, outcomes


def expect_rows(prediction):
    """(frame time, port) of every predicted copy, with its start and expect line."""
    rows = {}
    for key in set(prediction.fast.copies) | set(prediction.slow.copies):
        sent = [run.copies[key] for run in (prediction.fast, prediction.slow)
                if key in run.copies and run.copies[key].fate == "sent"]
        if sent:
            copy = sent[0]
            rows[(copy.frame.t, copy.port)] = (copy.t_start, copy.seq_offset, expect_copy(sent, False))
    return rows


def same_copy(first, second, seq_offset):
    a, b = first.pattern, second.pattern
    hole = slice(2 * seq_offset, 2 * seq_offset + 2)
    end = len(a) if first.wire_range else -8
    if (first.wire_range is None) != (second.wire_range is None):
        return False
    return (a[:hole.start] + a[hole.stop:end] == b[:hole.start] + b[hole.stop:end] and
            (first.port, first.tclass, first.open_ns, first.close_ns, first.fcs) ==
            (second.port, second.tclass, second.open_ns, second.close_ns, second.fcs))


def predict_resume(name, stream):
    """Expect file whose copies of the frames near the reopening are marginal."""
    candidates, outcomes = resume_outcomes(name, stream)
    marginal = {item.t for item in candidates}
    predictions = []
    for lead, model in outcomes:
        prediction = run_model(model)
        review(name, model, prediction)
        predictions.append(prediction)

    base = expect_rows(predictions[0])
    for (lead, _), prediction in zip(outcomes[1:], predictions[1:]):
        rows = expect_rows(prediction)
        fixed = {key for key in base if key[0] not in marginal}
        require(fixed == {key for key in rows if key[0] not in marginal}, name,
                "the copies differ with the first frame at %.1f ns" % lead)
        for key in fixed:
            require(same_copy(base[key][2], rows[key][2], base[key][1]), name,
                    "copy of the frame at %.1f ns on port %d differs with the first frame at"
                    " %.1f ns" % (key[0], key[1], lead))
            if base[key][2].wire_range:
                ranges = (base[key][2].wire_range, rows[key][2].wire_range)
                base[key][2].wire_range = (min(r[0] for r in ranges), max(r[1] for r in ranges))

    expect = Expect()
    for key in sorted(base, key=lambda key: (key[1], base[key][0], key[0])):
        copy = base[key][2]
        copy.marginal = key[0] in marginal
        expect.copies.append(copy)
    for addr in rm.all_counter_addrs():
        expect.counters[addr] = (min(p.expect.counters[addr][0] for p in predictions),
                                 max(p.expect.counters[addr][1] for p in predictions))
    expect.sums = fate_sums([run for p in predictions for run in (p.fast, p.slow)], expect.counters)
    registers = {tuple(p.expect.registers) for p in predictions}
    require(len(registers) == 1, name, "STATUS differs between the outcomes")
    expect.registers = list(predictions[0].expect.registers)
    return expect, predictions


def review_resume(name, stream, predictions):
    loss = [item for item in stream.items if item.kind == "du_loss"][-1]
    back = loss.t + loss.duration
    for prediction in predictions:
        t = totals(prediction, ["tx_flushed", "tx_underrun"])
        require(t["tx_flushed"] > 0, name, "nothing flushed by the loss")
        require((t["tx_underrun"] > 0) == name.endswith("midframe"), name, str(t))
        resumed = {copy.port for copy in prediction.slow.sent if copy.frame.t >= back}
        require(resumed == set(range(rm.NUM_PORTS)), name, "ports without a copy after the return")
        if name.startswith("du_resume_gap"):
            # the frame before the stop is lost in du_rx on one side of the margin only
            last = [frame for frame in prediction.slow.frames if frame.t < loss.t][-1]
            require(last.aborted == (name == "du_resume_gap"), name,
                    "frame before the stop %s" % ("lost" if last.aborted else "received"))
    return totals(predictions[0], ["tx_frames", "tx_late", "late_queue", "tx_bad_frame", "q_full",
                                   "tx_inverted_fcs"])


# =============================================================================
# Same-bit latency of selective copies
# =============================================================================

# The sectionId marks the first, last and middle sections, and the PRB quarter
# every other and every sixteenth section, so that each port's filter takes
# one position from every frame. The ports are listed in order.
FIRST_ID = 3000
LAST_ID = 3001
MIDDLE_ID = 3002
SWEEP_FILTERS = (
    ((0, 4095), (0, 1023)),                  # whole by configuration
    ((0, 4095), (0, 1022)),                  # every section, shape at the last header
    ((FIRST_ID, FIRST_ID), (0, 1023)),       # first
    ((LAST_ID, LAST_ID), (0, 1023)),         # last
    ((MIDDLE_ID, MIDDLE_ID), (0, 1023)),     # middle
    ((0, 4095), (256, 511)),                 # every other
    ((0, 4095), (512, 767)),                 # every sixteenth
    ((FIRST_ID, LAST_ID), (0, 1023)),        # first and last
    ((0, 2999), (0, 1023)),                  # all but first, middle and last
    ((100, 199), (0, 1023)),                 # the first 99 others
)

# Frame lengths with FCS. The latency of the current design grows linearly
# with the frame length and with the end of the last section header, so a
# 128-byte grid shows the slope, and 1,108 and 1,182 bytes lie just past the
# two limits of 1,107 and 1,181 bytes in the specification.
SWEEP_LENGTHS = (64, 128, 256, 384, 512, 640, 768, 896, 1024, 1108, 1152, 1182, 1280, 1408, 1522)
SWEEP_GAP_NS = 40_000.0
SWEEP_WINDOWS = {0: (150.0, 20.0), 1: (150.0, 20.0), 2: (150.0, 20.0)}


def sweep_codes(count):
    for i in range(count):
        if i == 0:
            section_id = FIRST_ID
        elif i == count - 1:
            section_id = LAST_ID
        elif i == count // 2:
            section_id = MIDDLE_ID
        else:
            section_id = 100 + i
        quarter = 1 if i % 2 else 2 if i % 16 == 8 else 0
        yield section_id, 256 * quarter


def sweep_sizes(layout, room, prb):
    """PRB counts of the sections of a layout that fill room bytes."""
    small = (4 + prb) if layout != "c1" else 8
    if layout in ("c1", "c3"):
        return [1] * max(1, room // (8 if layout == "c1" else 12))
    if layout == "alone":
        return [min(255, (room - 4) // prb)]
    if layout == "halves":
        total = (room - 8) // prb
        return [total - total // 2, total // 2] if total >= 2 else None
    count = max(1, room // small)
    sizes = [1] * min(count, 255)
    spare = (room - 4 * len(sizes)) // prb - len(sizes)
    if layout == "many":
        sizes[0] += spare
    elif layout in ("first_big", "last_big"):
        big = min(255, (room - 4) // prb // 2)
        count = (room - 4 - big * prb) // small
        if big < 2 or count < 1:
            return None
        sizes = [big] + [1] * count
        spare = (room - 4 * len(sizes)) // prb - sum(sizes)
        sizes[0] += spare
        if layout == "last_big":
            sizes.reverse()
    return sizes


def sweep_frame(traffic, layout, length, beam):
    setup = traffic.setup
    vlan = (3, 0, 9) if length > 1518 and layout in ("c3", "halves") else None
    head = 14 + (4 if vlan else 0) + 8 + 4 + {"c1": 4, "c3": 8}.get(layout, 0)
    room = min(length - 4, 1518) - head
    prb = fr.prb_bytes(setup.comp_default)
    sizes = sweep_sizes(layout, room, prb)
    if sizes is None:
        return None, 0
    codes = list(sweep_codes(len(sizes)))
    if layout in ("c1", "c3"):
        sections = [fr.CSection(sid, start, 1, beam_id=(beam + i) % 32768)
                    for i, (sid, start) in enumerate(codes)]
        return traffic.cplane(0x1001, sections, section_type=int(layout[1])), len(sections)
    sections = [fr.USection(sid, start, n, setup.comp_default) for (sid, start), n in zip(codes, sizes)]
    return traffic.uplane(0x1001, sections, vlan=vlan), len(sections)


def sweep_setup(comp_default):
    setup = Setup(horizon_us=200.0, comp_default=comp_default)
    index = setup.add_eaxc(0x1001)
    for port, (sections, prbs) in zip(setup.ports, SWEEP_FILTERS):
        port.take(index, sections=sections, prbs=prbs)
    setup.windows(SWEEP_WINDOWS)
    return setup


def latency_sweep(seed, comp_default, layouts, lengths=SWEEP_LENGTHS):
    traffic = Traffic(sweep_setup(comp_default), seed=seed)
    beam = 0
    for layout in layouts:
        for length in lengths:
            message, count = sweep_frame(traffic, layout, length, beam)
            if message is None:
                continue
            beam += count
            t = traffic.place(message, 70.0)
            wire = traffic.t_next - t
            traffic.t_next = t + 2 * wire + SWEEP_GAP_NS
    return traffic.stream(end_after_us=40.0)


def latency_sweep_narrow(seed):
    stream = latency_sweep(seed, IQ_WIDTH_1, ("many", "first_big", "last_big", "c1", "c3"))
    return stream, "section positions against frame length, 7-byte U-plane and C-plane sections"


def latency_sweep_wide(seed):
    stream = latency_sweep(seed, BFP9, ("alone", "halves", "many", "first_big", "last_big"))
    return stream, "section positions against frame length, U-plane sections of 28-byte PRBs"


def latency_sweep_short(seed):
    traffic = Traffic(sweep_setup(IQ_WIDTH_1), seed=seed)
    beam = 0
    for layout, length in (("many", 1522), ("first_big", 1522), ("c3", 1522), ("c1", 1182)):
        message, count = sweep_frame(traffic, layout, length, beam)
        beam += count
        t = traffic.place(message, 70.0)
        traffic.t_next = t + 2 * (traffic.t_next - t) + SWEEP_GAP_NS
    return traffic.stream(end_after_us=40.0), "the longest selective layouts of the latency sweep"


def word_bytes(runs):
    """Bytes in each port FIFO data word of a copy, from its runs."""
    counts = []
    for offset, length in runs:
        end = offset + length
        while offset < end:
            step = min(end, offset // 8 * 8 + 8) - offset
            counts.append(step)
            offset += step
    return counts


def one_byte_word_pair(seed):
    traffic = Traffic(sweep_setup(IQ_WIDTH_1), seed=seed)

    def u(*sections):
        return traffic.uplane(0x1001, [fr.USection(sid, start, n, IQ_WIDTH_1) for sid, start, n in sections])

    # Port 7 takes the first and the last section, so its header run ends with
    # byte 32 alone in a word. A last section at byte 47 begins with a word of
    # one byte, and one at byte 54 with a word of two. Port 5 takes the PRBs
    # from 256, which leaves a one-byte word on each side of a 22-byte gap. The
    # last frame is the 638-byte frame of the narrow sweep.
    messages = [
        u((FIRST_ID, 0, 1), (101, 0, 1), (102, 0, 1), (LAST_ID, 0, 20)),
        u((FIRST_ID, 0, 1), (101, 0, 1), (102, 0, 1), (103, 0, 1), (LAST_ID, 0, 20)),
        u((FIRST_ID, 0, 1), (101, 256, 4), (102, 0, 6), (103, 260, 2), (LAST_ID, 0, 1)),
        sweep_frame(traffic, "last_big", 640, 0)[0],
    ]
    for message in messages:
        t = traffic.place(message, 70.0)
        traffic.t_next = t + 2 * (traffic.t_next - t) + SWEEP_GAP_NS
    return traffic.stream(end_after_us=40.0), "partial copies with two one-byte port FIFO words in a row"


def sweep_latencies(run):
    """Worst predicted same-bit latency of each port's sections in one run of the model."""
    worst = {}
    byte_ns = 8.0 / (1.0 + run.stream.du_ppm * 1e-6)
    for copy in run.sent:
        for section in copy.frame.msg.sections:
            piece = bytes(copy.frame.data[section.offset:section.offset + section.length])
            at = bytes(copy.data).find(piece, copy.seq_offset + 2)
            if at < 0:
                continue
            latency = copy.t_start + (8 + at) * 8.0 - copy.frame.t - (8 + section.offset) * byte_ns
            if latency > worst.get(copy.port, (0.0,))[0]:
                worst[copy.port] = (latency, len(copy.frame.data) + 4, len(copy.frame.msg.sections))
    return worst


def review_sweep(name, stream, prediction, t):
    copies = prediction.slow.copies.values()
    require(all(c.fate == "sent" and not c.inverted for c in copies), name, "copies dropped: %s" % t)
    require(t["sec_straddle"] == 0 and t["out_of_order"] == 0, name, str(t))
    seen = {}
    for index, frame in enumerate(prediction.slow.frames):
        for section in frame.msg.sections:
            piece = bytes(frame.data[section.offset:section.offset + section.length])
            require(piece not in seen, name, "sections of frames %d and %d are the same bytes"
                    % (seen.get(piece, -1), index))
            seen[piece] = index
    fast, slow = sweep_latencies(prediction.fast), sweep_latencies(prediction.slow)
    for port in sorted(slow):
        latency, length, count = slow[port]
        print("    port %d: predicted worst latency %.2f to %.2f us, %d-byte frame of %d sections"
              % (port, fast[port][0] / 1000, latency / 1000, length, count))


# Time base at the pins, with a shortened second
# =============================================================================

SHORT_SECOND_CYCLES = 1_250_000        # 10 ms, one radio frame
REAL_SECOND_CYCLES = 125_000_000


def short_second_traffic(setup, seed, second_cycles, ref_ppm=0.0):
    traffic = Traffic(setup, ref_ppm=ref_ppm, seed=seed)
    traffic.clock = LocalClock(ref_ppm, trim=setup.trim, second_ns=second_cycles * 8)
    traffic.clock.pps(traffic.items[0].t, setup.tod)
    return traffic


def short_second_stream(traffic, end_after_us, second_cycles):
    stream = traffic.stream(end_after_us=end_after_us)
    stream.second_cycles = second_cycles
    return stream


def time_setup():
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    setup.every_port_takes_all()
    setup.windows(ON_TIME_WINDOWS)
    return setup


def small_mix(traffic, count, delta_us, gap_bytes=40):
    for number in range(count):
        if number % 3 == 2:
            sections = [fr.CSection(i, 20 * i, 20) for i in range(3)]
            traffic.place(traffic.cplane(0x1002, sections), delta_us, gap_bytes=gap_bytes)
        else:
            traffic.place(traffic.uplane(0x1001, [fr.USection(1, 0, 12, BFP9)]), delta_us,
                          gap_bytes=gap_bytes)


def pps_edge(traffic, t):
    traffic.event(Item("pps", t))
    traffic.clock.pps(t, traffic.setup.tod)


def time_step(seed, second_cycles=SHORT_SECOND_CYCLES):
    setup = time_setup()
    traffic = short_second_traffic(setup, seed, second_cycles)
    second_ns = second_cycles * 8
    t_first = traffic.items[0].t
    small_mix(traffic, 12, 70.0)

    # Copies queued for windows that open after the step, which drops them
    t_step = t_first + second_ns + 5000.0
    traffic.t_next = t_step - 12_000.0
    small_mix(traffic, 3, 160.0)

    # The edge comes 5 us late: a measured interval with a 5 us error steps
    # the time, which stays invalid for 2,048 cycles
    pps_edge(traffic, t_step)
    traffic.t_next = t_step + 6000.0
    small_mix(traffic, 1, 70.0)
    traffic.t_next = t_step + traffic.clock.settle_ns + TRAFFIC_AFTER_VALID_NS
    small_mix(traffic, 12, 70.0)
    return (short_second_stream(traffic, 30.0, second_cycles),
            "PPS edge 5 us off after a measured interval steps the time")


def pps_loss(seed, second_cycles=SHORT_SECOND_CYCLES):
    setup = time_setup()
    traffic = short_second_traffic(setup, seed, second_cycles)
    second_ns = second_cycles * 8
    t_first = traffic.items[0].t
    small_mix(traffic, 12, 70.0)

    # No edge for 1.001 s: copies queued past that moment are dropped
    t_lost = t_first + second_ns * 1.001
    traffic.t_next = t_lost - 12_000.0
    small_mix(traffic, 3, 160.0)
    traffic.t_next = t_lost + 5000.0
    small_mix(traffic, 1, 70.0)

    # The returning edge steps the time, the next one ends a measured interval
    t_return = t_lost + 20_000.0
    pps_edge(traffic, t_return)
    traffic.t_next = t_return + 25_000.0
    small_mix(traffic, 2, 70.0)
    t_valid = t_return + second_ns
    pps_edge(traffic, t_valid)
    traffic.t_next = t_valid + traffic.clock.settle_ns + TRAFFIC_AFTER_VALID_NS
    small_mix(traffic, 12, 70.0)
    return (short_second_stream(traffic, 30.0, second_cycles),
            "PPS lost for 1.001 s, then acquired again without the host")


def tx_reset_need_sec(seed, second_cycles=SHORT_SECOND_CYCLES):
    setup = time_setup()
    ref_ppm = 50.0
    traffic = short_second_traffic(setup, seed, second_cycles, ref_ppm=ref_ppm)
    second_ns = second_cycles * 8
    t_first = traffic.items[0].t
    small_mix(traffic, 10, 70.0)

    # The reset while a copy is on the wires and another is queued, then the
    # host's seconds
    traffic.place(traffic.cplane(0x1002, [fr.CSection(i, 20 * i, 20) for i in range(3)]), 160.0)
    t = traffic.place(traffic.uplane(0x1001, [fr.USection(1, 0, 40, BFP9)]), 70.0)
    t_reset = t + 4000.0
    traffic.event(Item("reset", t_reset, domain="tx"))
    t_write = t_reset + 20_000.0
    seconds = setup.tod + 1
    traffic.event(Item("write", t_write, address=rm.REG_TOD_NEXT_SEC, value=seconds))
    traffic.t_next = t_write + 10_000.0
    small_mix(traffic, 2, 70.0)

    # The first edge loads the time and leaves it invalid; only the next one,
    # which ends a measured interval, makes it valid
    clock = LocalClock(ref_ppm, second_ns=second_ns)
    t_load = t_first + second_ns
    traffic.event(Item("pps", t_load))
    clock.pps(t_load, seconds)
    traffic.clock = clock
    traffic.t_next = t_load + 30_000.0
    small_mix(traffic, 2, 70.0)
    t_valid = t_load + second_ns
    traffic.event(Item("pps", t_valid))
    clock.pps(t_valid, seconds)
    traffic.t_next = t_valid + clock.settle_ns + TRAFFIC_AFTER_VALID_NS
    small_mix(traffic, 12, 70.0)
    return (short_second_stream(traffic, 30.0, second_cycles),
            "tx reset, TOD_NEXT_SEC written, time valid only after a measured interval,"
            " reference +50 ppm")


def timebase_pps_glitch(seed, second_cycles=SHORT_SECOND_CYCLES):
    setup = time_setup()
    # Windows 3.5 us wide, so a time off by a few microseconds puts every
    # early copy outside its window
    setup.windows({0: (30.0, 26.5), 1: (30.0, 26.5), 2: (30.0, 26.5)})
    traffic = short_second_traffic(setup, seed, second_cycles)
    second_ns = second_cycles * 8
    t_first = traffic.items[0].t
    small = traffic.uplane(0x1001, [fr.USection(1, 0, 1, BFP9)])
    for _ in range(4):
        traffic.place(small, 60.0, exact=True)

    # A bounce 0.998 s after the first edge, just short of a measured
    # interval, and one 5 us after the edge that ends the interval
    t_edge = t_first + second_ns
    t_bounce = t_first + second_ns * 0.998
    traffic.t_next = t_bounce - 25_000.0
    traffic.place(small, 60.0)
    traffic.t_next = t_edge - 8000.0
    traffic.place(small, 60.0)
    traffic.event(Item("pps", t_bounce))
    pps_edge(traffic, t_edge)
    traffic.event(Item("pps", t_edge + 5000.0))
    traffic.t_next = t_edge + 40_000.0
    for _ in range(2):
        traffic.place(small, 60.0)
    return (short_second_stream(traffic, 80.0, second_cycles),
            "PPS bounces around an edge that ends a measured interval")


# =============================================================================
# DU clock and register access at the pins
# =============================================================================

def du_loss_slow_clock(seed):
    setup = full_rate_setup()
    traffic = Traffic(setup, seed=seed)
    full_rate_traffic(traffic, 30.0)
    # Copies queued at each slowing, which the DU-loss sequence flushes
    queued = [fr.CSection(i, 20 * i, 20) for i in range(4)]
    for mhz, duration_us in ((25.0, 40.0), (2.5, 60.0)):
        traffic.place(traffic.cplane(0x1001, queued), 190.0, exact=True)
        traffic.idle(10.0)
        t_slow = traffic.t_next
        traffic.event(Item("du_slow", t_slow, duration=duration_us * 1000, mhz=mhz))
        traffic.t_next = t_slow + duration_us * 1000 + 100_000.0 + 15_000.0
        full_rate_traffic(traffic, 30.0)
    return traffic.stream(), "RXC slowed to 25 MHz and to 2.5 MHz as a PHY does when its link drops"


def read_far_clock_stopped(seed):
    setup = full_rate_setup()
    traffic = Traffic(setup, seed=seed)
    full_rate_traffic(traffic, 30.0)
    traffic.idle(10.0)
    t_loss = traffic.t_next
    traffic.event(Item("du_loss", t_loss, duration=50_000.0))
    # The last address bit of a read of rx_frames 200 ns after the clock stops:
    # no answer comes, and the data phase begins before the loss is declared
    traffic.event(Item("read", t_loss + 200.0, address=rm.rx_counter_addr("rx_frames")))
    traffic.t_next = t_loss + 50_000.0 + 100_000.0 + 15_000.0
    full_rate_traffic(traffic, 30.0)
    return traffic.stream(), "a read of a du_rx counter just as the DU clock stops"


# =============================================================================
# DU-loss flush at the MACs and in the queues
# =============================================================================

# A guard of 5 us holds each port's copy in its port FIFO from the opening of
# its window. The DU clock stops this long after the opening.
WAITING_GUARD_NS = 5000
WAITING_LOSS_NS = (300.0, 800.0, 1300.0)
WAITING_OPEN_US = 96.0
WAITING_LOSS_US = 10.0


def du_loss_waiting_copy(seed):
    # One short copy on every port, queued 10 us before its window opens. The
    # DU clock stops 0.3, 0.8 and 1.3 us after the opening, so the loss is
    # declared while the copy waits for the guard. A last copy after the
    # final return leaves as usual.
    setup = Setup(horizon_us=200.0, guard_ns=WAITING_GUARD_NS)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows({c: (WAITING_OPEN_US, 16.0) for c in range(rm.NUM_CLASSES)})
    traffic = Traffic(setup, seed=seed)
    message = traffic.uplane(0x1001, [fr.USection(1, 0, 4, BFP9)])
    for after_open in WAITING_LOSS_NS:
        traffic.place(message, WAITING_OPEN_US + 10.0, exact=True)
        t_open = traffic.clock.sim_time(traffic.last_air - WAITING_OPEN_US * 1000)
        t_loss = t_open + after_open
        traffic.event(Item("du_loss", t_loss, duration=WAITING_LOSS_US * 1000))
        traffic.t_next = t_loss + WAITING_LOSS_US * 1000 + DU_STABLE_NS + 15_000.0
    traffic.place(message, WAITING_OPEN_US + 10.0, exact=True)
    return traffic.stream(end_after_us=25.0), ("the DU clock lost while every port's copy waits"
                                               " in its port FIFO for the guard")


# Queues filled for one window. HORIZON + WIN_OPEN of 10,356 units keeps
# configuration rule 1, and the windows open 40 us after the clock stops.
FULL_OPEN_UNITS = 200
FULL_CLOSE_UNITS = 50
FULL_LIMIT_UNITS = 10_359
FULL_OPEN_AFTER_LOSS_US = 40.0
FULL_LOSS_US = 50.0
FULL_EMPTY_AFTER_NS = 32_660.0     # 2.6 us to detect, 30 us to empty, 60 ns of STATUS lag
FULL_CLEAR_BEFORE_NS = 3000.0


def full_queue_setup(horizon_units):
    setup = Setup(horizon_us=horizon_units * rm.UNITS_NS / 1000)
    open_us = FULL_OPEN_UNITS * rm.UNITS_NS / 1000
    close_us = FULL_CLOSE_UNITS * rm.UNITS_NS / 1000
    setup.windows({c: (open_us, close_us) for c in range(rm.NUM_CLASSES)})
    return setup


def message_wire_ns(traffic, message):
    build, _ = message
    return (8 + len(fr.pad60(build((0, 0, 0, 0), 0))) + 4 + 12) * traffic.byte_ns


def full_queue_traffic(setup, seed, make_messages):
    """Frames for one air time, the last ending so that the windows open
    40 us after the DU clock stops, 2 us after the last frame."""
    traffic = Traffic(setup, seed=seed)
    messages = make_messages(traffic)
    horizon_ns = units(setup.horizon_us) * rm.UNITS_NS
    open_ns = FULL_OPEN_UNITS * rm.UNITS_NS
    wire = sum(message_wire_ns(traffic, message) for message in messages)
    held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next) + wire + 2000.0 +
                                     (FULL_OPEN_AFTER_LOSS_US + 3.0) * 1000 + open_ns))
    t_open = traffic.clock.sim_time(held[0] - open_ns)
    t_loss = t_open - FULL_OPEN_AFTER_LOSS_US * 1000
    traffic.t_next = t_loss - 2000.0 - wire
    require(traffic.clock.local(traffic.t_next) > held[0] - horizon_ns + 3000.0, "full queue",
            "the frames do not fit between the horizon and the opening")
    for message in messages:
        traffic.place(message, 0.0, fields=held[1:])
    require(traffic.t_next < t_loss - 1000.0, "full queue", "the frames run into the loss")
    traffic.event(Item("read", t_loss - FULL_CLEAR_BEFORE_NS, address=rm.REG_STATUS))
    traffic.event(Item("du_loss", t_loss, duration=FULL_LOSS_US * 1000))
    traffic.event(Item("read", t_loss + FULL_EMPTY_AFTER_NS, address=rm.REG_STATUS))
    traffic.t_next = t_loss + FULL_LOSS_US * 1000 + DU_STABLE_NS
    return traffic


FULL_WHOLE_COPIES = 860


def du_loss_full_queues(seed):
    # Minimum frames at line rate, each a whole copy on every port, all for one
    # air time, so that every queue holds 860 entries when the clock stops
    setup = full_queue_setup(FULL_LIMIT_UNITS - FULL_OPEN_UNITS - 3)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    traffic = full_queue_traffic(setup, seed, lambda traffic: [
        traffic.uplane(0x1001, [fr.USection(1, 0, 1, BFP9)])] * FULL_WHOLE_COPIES)
    return traffic.stream(end_after_us=10.0), ("the DU clock lost with 860 whole copies of minimum"
                                               " frames queued on every port")


FULL_SPLIT_FRAMES = 15
FULL_SPLIT_SECTIONS = 173
FULL_WHOLE_BETWEEN = 17


def du_loss_full_pieces(seed):
    # C-plane messages of 173 sections of 8 bytes, of which every port takes
    # every fourth from section 0, so each copy leaves as two pieces of 22 and
    # 23 extents. Minimum frames taken whole come between them, and every
    # queue holds 30 pieces and 255 whole copies, 990 entries.
    setup = full_queue_setup(7200)
    split = setup.add_eaxc(0x1001)
    whole = setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(split, prbs=(0, 99))
        port.take(whole)
    sections = [fr.CSection(i, 0 if i % 4 == 0 else 100, 1) for i in range(FULL_SPLIT_SECTIONS)]

    def messages(traffic):
        split_message = traffic.cplane(0x1001, sections)
        whole_message = traffic.uplane(0x1002, [fr.USection(1, 0, 1, BFP9)])
        return ([split_message] + [whole_message] * FULL_WHOLE_BETWEEN) * FULL_SPLIT_FRAMES

    traffic = full_queue_traffic(setup, seed, messages)
    return traffic.stream(end_after_us=10.0), ("the DU clock lost with 30 pieces of many extents and"
                                               " 255 whole copies queued on every port")


# Port p's windows open 0.4 us x p before port 0's, and the C-plane windows
# 0.5 us after the U-plane ones, so every port sends its long copy first. The
# next copy is handed over once the long one has been read, 6.6 to 6.8 us
# after the opening. The resets therefore fall 7.4 and 7.6 us after port 0's
# opening, 6.5 to 10.5 us into the long copies and 1.7 us or more before
# their end.
BEHIND_OPEN_US = 60.0
BEHIND_WIDTH_US = 40.0
BEHIND_STEP_US = 0.4
BEHIND_CPLANE_LATER_US = 0.5
BEHIND_RESET_US = (7.4, 7.6)
BEHIND_INSIDE_US = 5.0
BEHIND_QUIET_US = 12.0


def reset_du_waiting_copy(seed):
    # Each round holds a 1,514-byte copy, a 674-byte copy and the two pieces
    # of a C-plane copy for one symbol on every port. A soft du_rx reset comes
    # while the long copy is on the wire with the others behind it, between
    # frames in the first round and 5 us into a maximum frame in the second.
    # The frames after each reset leave as usual.
    setup = Setup(horizon_us=200.0)
    whole = setup.add_eaxc(0x1001)
    split = setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(whole)
        port.take(split, prbs=(0, 99))
        u_open = BEHIND_OPEN_US + BEHIND_STEP_US * port.index
        c_open = u_open - BEHIND_CPLANE_LATER_US
        port.windows = {fr.CLASS_C_DL: (c_open, c_open - BEHIND_WIDTH_US),
                        fr.CLASS_C_UL: (c_open, c_open - BEHIND_WIDTH_US),
                        fr.CLASS_U_DL: (u_open, u_open - BEHIND_WIDTH_US)}
    earliest_us = BEHIND_OPEN_US + BEHIND_STEP_US * (rm.NUM_PORTS - 1)
    traffic = Traffic(setup, seed=seed)
    long_message = traffic.uplane(0x1001, long_section())
    short_message = traffic.uplane(0x1001, [fr.USection(1, 0, 23, BFP9)])
    # every fourth section passes, so each port's copy leaves in two pieces
    sections = [fr.CSection(i, 0 if i % 4 == 0 else 100, 1) for i in range(100)]
    split_message = traffic.cplane(0x1002, sections)
    messages = (long_message, short_message, split_message)
    wire = sum(message_wire_ns(traffic, message) for message in messages)

    for number, after_open in enumerate(BEHIND_RESET_US):
        # held frames, the last ending 2 us before the first window opens
        held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next + wire + 2000.0)
                                         + earliest_us * 1000))
        t_first_open = traffic.clock.sim_time(held[0] - earliest_us * 1000)
        traffic.t_next = max(traffic.t_next, t_first_open - 2000.0 - wire)
        for message in messages:
            traffic.place(message, 0.0, fields=held[1:])

        t_reset = traffic.clock.sim_time(held[0] - BEHIND_OPEN_US * 1000) + after_open * 1000
        if number == 1:
            traffic.t_next = t_reset - BEHIND_INSIDE_US * 1000
            traffic.place(long_message, 150.0)
        traffic.event(Item("reset", t_reset, domain="du"))

        traffic.t_next = max(traffic.t_next, t_reset + BEHIND_QUIET_US * 1000)
        traffic.place(short_message, earliest_us + 5.0)
        traffic.place(split_message, earliest_us + 5.0)
    return traffic.stream(end_after_us=30.0), ("soft du_rx resets between frames and inside one while"
                                               " every port sends a long copy with others behind it")


# Copies handed to the read engines as the DU-loss flush comes. Every copy
# of a round has one air time, and port p's window opens 3p units after port
# 0's, so each port's chain of hand-overs meets the flush at another point.
# The guard holds every copy in its port FIFO until well after the flush.
HANDOFF_GUARD_NS = 6000
HANDOFF_OPEN_UNITS = 1600
HANDOFF_CLOSE_UNITS = 250
HANDOFF_STEP_UNITS = 3
HANDOFF_CHAINS = (
    ("whole",) * 5 + ("short", "split", "long", "short", "split", "short", "split"),
    ("short", "split", "short", "long", "split", "short") + ("whole",) * 5 + ("split",),
)
HANDOFF_COPIES = {"whole": 1, "short": 1, "split": 2, "long": 2}
HANDOFF_LEADS_NS = (300.0, 0.0, -300.0, 600.0, 150.0, -150.0, 450.0, -450.0)
HANDOFF_LOSS_NS = 20_000.0
HANDOFF_LOSS_STEP_NS = 45.3


def handoff_messages(traffic):
    # Port filters pass PRBs 0 to 99 of eAxC 0x1002. A short message makes a
    # partial copy of 2 extents. A split message of one-PRB sections between
    # sections of six PRBs makes a first piece of 4 extents and a last one
    # of 3, and a long one of one-PRB sections makes a first piece of 11
    # extents and a last one of 2.
    def alternate(count, filtered_prbs):
        return [fr.USection(i, 0, 1, BFP9) if i % 2 == 0 else fr.USection(i, 100, filtered_prbs, BFP9)
                for i in range(count)]
    return {"whole": traffic.uplane(0x1001, [fr.USection(1, 0, 1, BFP9)]),
            "short": traffic.uplane(0x1002, alternate(3, 1)),
            "split": traffic.uplane(0x1002, alternate(11, 6)),
            "long": traffic.uplane(0x1002, alternate(23, 1))}


def du_loss_handover_sweep(seed):
    # Eight rounds of twelve messages for one air time, each followed by a DU
    # loss placed so that port 0's window opens from 0.45 us before to 0.6 us
    # after the clock stops. The rounds lead with five whole copies and with
    # pieces in turn. Each loss lasts 45.3 ns longer than the one before,
    # which moves the activity toggle against the time base. A last round
    # leaves as usual.
    setup = Setup(horizon_us=200.0, guard_ns=HANDOFF_GUARD_NS)
    whole = setup.add_eaxc(0x1001)
    split = setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(whole)
        port.take(split, prbs=(0, 99))
        open_us = (HANDOFF_OPEN_UNITS - HANDOFF_STEP_UNITS * port.index) * rm.UNITS_NS / 1000
        close_us = HANDOFF_CLOSE_UNITS * rm.UNITS_NS / 1000
        port.windows = {c: (open_us, close_us) for c in range(rm.NUM_CLASSES)}
    traffic = Traffic(setup, seed=seed)
    messages = handoff_messages(traffic)
    open_ns = HANDOFF_OPEN_UNITS * rm.UNITS_NS
    wire = sum(message_wire_ns(traffic, messages[kind]) for kind in HANDOFF_CHAINS[0])

    for number, lead in enumerate(HANDOFF_LEADS_NS + (None,)):
        held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next + wire) + open_ns + 5000))
        for kind in HANDOFF_CHAINS[number % 2]:
            traffic.place(messages[kind], 0.0, fields=held[1:])
        t_open = traffic.clock.sim_time(held[0] - open_ns)
        if lead is None:
            break
        t_loss = t_open - lead
        require(traffic.t_next + 2000.0 < t_loss, "du_loss_handover_sweep",
                "round %d runs into its loss" % number)
        duration = HANDOFF_LOSS_NS + HANDOFF_LOSS_STEP_NS * number
        traffic.event(Item("du_loss", t_loss, duration=duration))
        traffic.t_next = t_loss + duration + DU_STABLE_NS + 12_000.0
    end_after_us = (t_open - traffic.t_next) / 1000 + 30.0
    return traffic.stream(end_after_us=end_after_us), ("the DU loss declared while each port hands a"
                                                       " chain of whole copies and pieces to its read"
                                                       " engine")


# =============================================================================
# Directed cases from the buffer protocol model
# =============================================================================

def long_section(vlan=None):
    size = 1518 - (4 if vlan else 0)
    return [fr.USection(1, 0, (size - 26 - (4 if vlan else 0) - 4) // 28, BFP9)]


def release_at_du_loss(seed):
    # Ten copies of one held frame, each port's window opening 192 ns after
    # the previous one, so that the reads end and post their releases from
    # 1 us before to 0.7 us after the loss is declared
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    for p, port in enumerate(setup.ports):
        port.windows = {c: (100.0 - 0.192 * p, 60.0) for c in range(rm.NUM_CLASSES)}
    traffic = Traffic(setup, seed=seed)
    short_message = traffic.uplane(0x1001, [fr.USection(1, 0, 12, BFP9)])
    for _ in range(6):
        traffic.place(short_message, 80.0, gap_bytes=40)
    traffic.idle(10.0)
    traffic.place(traffic.uplane(0x1001, long_section()), 130.0, exact=True)
    open_0 = traffic.clock.sim_time(traffic.last_air - 100_000)
    read_ns = 190 * 3 / 0.09
    detect = open_0 + read_ns + 1000.0
    t_loss = detect - 2000.0
    traffic.event(Item("du_loss", t_loss, duration=20_000.0))
    traffic.t_next = t_loss + 20_000.0 + 100_000.0 + 15_000.0
    for _ in range(3):
        traffic.place(traffic.uplane(0x1001, long_section()), 100.0)
        traffic.idle(40.0)
    return traffic.stream(end_after_us=60.0), ("releases posted around the DU-loss flush, then"
                                               " frames in the reused slots")


def bad_frame_at_writer(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    vlan = (0, 0, 7)
    message = traffic.uplane(0x1001, long_section(vlan), vlan=vlan)
    traffic.place(message, 70.0, gap_bytes=200)
    traffic.place(message, 70.0, gap_bytes=200, mutate=flip_bit(1400))
    traffic.place(message, 70.0, gap_bytes=200)
    t = traffic.place(message, 70.0)
    loss = t + (8 + 1000) * traffic.byte_ns
    traffic.event(Item("du_loss", loss, duration=20_000.0))
    traffic.t_next = loss + 20_000.0 + 100_000.0 + 15_000.0
    for _ in range(3):
        traffic.place(message, 70.0, gap_bytes=200)
    return traffic.stream(end_after_us=40.0), ("1522-byte frames read at the writer, one with a bad"
                                               " FCS and one cut by a DU loss")


def reclaim_against_release(seed):
    # Ports 0 and 1 take each frame, port 1 reading it 2 us after port 0. The
    # frames grow by four words over a cycle of twelve and start 64 ns later
    # each time, so port 0's release moves against the reclaimer's reads of
    # the tail slot.
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    for port in setup.ports[2:]:
        port.enable = False
    for port in setup.ports[:2]:
        port.take(0)
    setup.ports[0].windows = {c: (100.0, 40.0) for c in range(rm.NUM_CLASSES)}
    setup.ports[1].windows = {c: (98.0, 38.0) for c in range(rm.NUM_CLASSES)}
    traffic = Traffic(setup, seed=seed)
    for number in range(24):
        sections = [fr.USection(1, 0, 6, BFP9)] + [fr.USection(2 + k, 6 + k, 1, BFP9)
                                                   for k in range(number % 12)]
        traffic.place(traffic.uplane(0x1001, sections), 120.0, gap_bytes=40 + 8 * number)
        traffic.idle(25.0)
    return (traffic.stream(end_after_us=120.0),
            "each frame the only one stored, two ports releasing it apart")


def merged_releases(seed):
    # Every port reads the same early frames from the same moment, so their
    # releases meet in one count engine pass. Port 9 also takes uplink
    # C-plane messages whose window opens later, so it releases slots out of
    # allocation order.
    setup = Setup(horizon_us=250.0)
    setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    for port in setup.ports[:9]:
        port.take(0)
    setup.ports[9].take(0)
    setup.ports[9].take(1)
    setup.windows({0: (150.0, 50.0), 1: (100.0, 20.0), 2: (150.0, 50.0)})
    traffic = Traffic(setup, seed=seed)
    uplink = [fr.CSection(i, 20 * i, 20) for i in range(4)]
    for number in range(6):
        traffic.place(traffic.cplane(0x1002, uplink, direction=0), 200.0, gap_bytes=40)
        traffic.place(traffic.uplane(0x1001, [fr.USection(1, 0, 20 + 4 * number, BFP9)]), 170.0,
                      gap_bytes=40)
    traffic.idle(150.0)
    for _ in range(6):
        traffic.place(traffic.uplane(0x1001, [fr.USection(1, 0, 30, BFP9)]), 70.0, gap_bytes=40)
    return (traffic.stream(end_after_us=250.0),
            "releases of one slot merged, and slots released out of order")


def tx_reset_window_close(seed):
    # Port 9 alone sends a long copy over the soft tx reset's wait. Ports 0 to
    # 8 hold four 1,518-byte copies each in a 4 us window that opens just after
    # the request and closes inside the wait: the first is read into the port
    # FIFO and flushed, the others are still queued when the window closes and
    # are dropped late. A late message and held C-plane copies come first.
    setup = Setup(horizon_us=250.0)
    setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    setup.add_eaxc(0x2001)
    for port in setup.ports[:9]:
        port.take(0)
        port.take(1)
        port.windows = {0: (100.0, 20.0), 1: (100.0, 20.0), 2: (100.0, 96.0)}
    setup.ports[9].take(2)
    setup.ports[9].windows = {c: (150.0, 20.0) for c in range(rm.NUM_CLASSES)}
    traffic = Traffic(setup, seed=seed)

    control = traffic.cplane(0x1002, [fr.CSection(i, 20 * i, 20) for i in range(4)])
    traffic.place(control, 60.0, gap_bytes=40)
    traffic.place(control, 15.0, exact=True, gap_bytes=40)     # window closed on arrival

    # Four maximum frames for one symbol, held for their window
    air, frame_id, subframe, slot, symbol = next_symbol(setup.mu, int(traffic.clock.local(
        traffic.t_next) + 180_000))
    for _ in range(4):
        traffic.place(traffic.uplane(0x1001, long_section()), 0.0,
                      fields=(frame_id, subframe, slot, symbol), gap_bytes=12)
    t_open = traffic.clock.sim_time(air - 100_000)
    t_request = t_open - 500.0

    # A C-plane copy in the other class, opening after the reset
    held = next_symbol(setup.mu, int(traffic.clock.local(t_open) + 130_000))
    traffic.place(control, 0.0, fields=held[1:], gap_bytes=40)

    # Port 9's copy is on its wire from 2 us before the request
    long_port9 = traffic.uplane(0x2001, long_section())
    t9 = t_request - 6000.0
    if traffic.t_next > t9:
        raise SystemExit("gen_streams: tx_reset_window_close: the held frames run past the request")
    traffic.place(long_port9, 70.0, at=t9)
    traffic.event(Item("reset", t_request, domain="tx"))
    traffic.t_next = t_request + 20_000.0
    return traffic.stream(end_after_us=30.0), ("windows that close while a soft tx reset waits"
                                               " for the MACs are late drops")


# =============================================================================
# Directed cases from the split copies model
# =============================================================================

def invert_fcs(frame):
    data = bytearray(frame)
    data[-1] ^= 0x01
    return bytes(data)


def split_message(traffic, eaxc, count=150, last_taken=True):
    # Section 0 and, if asked, the last one carry PRB 0 and the others PRB 100,
    # so a filter on PRBs 0 to 99 splits the copy 680 bytes past section 0
    middle = [fr.CSection(i, 100, 10) for i in range(1, count - 1)]
    last = fr.CSection(count - 1, 0 if last_taken else 100, 10)
    return traffic.cplane(eaxc, [fr.CSection(0, 0, 10)] + middle + [last])


def split_bad_end(seed):
    # Ports 0 to 4 have their window open when the first piece is queued, so
    # the piece is in the read engine at the bad end. Ports 5 to 9 hold it
    # queued until 50 us after the frame.
    setup = Setup(horizon_us=250.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports:
        port.take(index, prbs=(0, 99))
    for port in setup.ports[:5]:
        port.windows = {c: (220.0, 20.0) for c in range(rm.NUM_CLASSES)}
    for port in setup.ports[5:]:
        port.windows = {c: (150.0, 20.0) for c in range(rm.NUM_CLASSES)}
    traffic = Traffic(setup, seed=seed)

    # Good, bad FCS, cut at byte 1,100 before the last section, good
    message = split_message(traffic, 0x1001)
    for mutate in (None, invert_fcs, truncate(1100), None):
        traffic.place(message, 200.0, exact=True, gap_bytes=40, mutate=mutate)
    return traffic.stream(end_after_us=80.0), ("split C-plane copies whose frame ends with a bad"
                                               " FCS or before its last section")


def split_marker_flush(seed, step):
    # Every port takes section 0 of a long C-plane message, whose first piece
    # and marker wait in the C-plane list, and whole U-plane copies, which
    # wait in the U-plane list. All are queued when the tx reset or the time
    # step comes.
    setup = Setup(horizon_us=250.0)
    control = setup.add_eaxc(0x1001)
    user = setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(control, c=True, u=False, prbs=(0, 99))
        port.take(user, c=False, u=True)
    setup.windows({c: (100.0, 20.0) for c in range(rm.NUM_CLASSES)})
    if step:
        traffic = short_second_traffic(setup, seed, SHORT_SECOND_CYCLES)
        t_event = traffic.items[0].t + SHORT_SECOND_CYCLES * 8 + 5000.0
    else:
        traffic = Traffic(setup, seed=seed)
    split = split_message(traffic, 0x1001, last_taken=False)
    plain = traffic.uplane(0x1002, [fr.USection(1, 0, 12, BFP9)])

    # One of each in its window, then the held ones
    traffic.place(split, 70.0, exact=True, gap_bytes=40)
    traffic.place(plain, 70.0, gap_bytes=40)
    if step:
        traffic.t_next = t_event - 50_000.0
    held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next) + 200_000))
    for message in (split, plain, split, plain, plain):
        traffic.place(message, 0.0, fields=held[1:], gap_bytes=40)
    if step:
        if traffic.t_next > t_event - 5000.0:
            raise SystemExit("gen_streams: split_marker_time_step: the frames run past the step")
        pps_edge(traffic, t_event)
        traffic.t_next = t_event + 20_000.0
        return short_second_stream(traffic, 30.0, SHORT_SECOND_CYCLES)
    t_event = traffic.t_next + 10_000.0
    traffic.event(Item("reset", t_event, domain="tx"))
    traffic.t_next = t_event + 20_000.0
    return traffic.stream(end_after_us=30.0)


def split_marker_tx_flush(seed):
    return split_marker_flush(seed, step=False), ("markers and first pieces queued at a tx reset,"
                                                   " with whole copies in another class")


def split_marker_time_step(seed):
    return split_marker_flush(seed, step=True), ("markers and first pieces queued at a time step,"
                                                  " with whole copies in another class")


def split_step(seed, reading):
    # The time steps inside a split message, after its first piece is queued
    # and before its last section, whose empty remainder then ends the copy.
    # Every port holds the piece for its window, or with its window open is
    # reading it at the step.
    setup = Setup(horizon_us=250.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports:
        port.take(index, prbs=(0, 99))
    setup.windows({c: (100.0, 20.0) for c in range(rm.NUM_CLASSES)})
    traffic = short_second_traffic(setup, seed, SHORT_SECOND_CYCLES)
    t_step = traffic.items[0].t + SHORT_SECOND_CYCLES * 8 + 5000.0
    split = split_message(traffic, 0x1001, last_taken=False)
    traffic.place(split, 70.0, exact=True, gap_bytes=40)
    if reading:
        traffic.t_next = t_step - 9500.0
        traffic.place(split, 70.0, gap_bytes=40)
    else:
        traffic.t_next = t_step - 8000.0
        held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next) + 200_000))
        traffic.place(split, 0.0, fields=held[1:], gap_bytes=40)
    pps_edge(traffic, t_step)
    traffic.t_next = t_step + 20_000.0
    return short_second_stream(traffic, 150.0, SHORT_SECOND_CYCLES)


def split_build_time_step(seed):
    return split_step(seed, reading=False), "a time step between the first piece and the end of a split copy"


def split_reading_time_step(seed):
    return split_step(seed, reading=True), ("a time step while the first piece of a split copy is"
                                            " read and before the copy ends")


# Free queue entries of each port when the split message's first piece is
# offered, the PRB filter of its sections, the fate of each of its pieces and
# the markers queued behind them
ROOM_PORTS = [
    (5, (0, 19), ("sent", "q_full"), 1),
    (7, (0, 19), ("sent", "sent"), 0),
    (4, (0, 19), ("q_full", "sent"), 0),
    (3, (0, 19), ("q_full", "q_full"), 0),
    (5, (0, 9), ("sent",), 1),
    (4, (0, 9), ("q_full",), 0),
    (20, (0, 39), ("q_full", "sent", "sent"), 0),
    (6, (0, 39), ("q_full", "sent", "q_full"), 1),
    (5, (0, 39), ("q_full", "q_full", "sent"), 0),
    (None, (0, 39), ("sent", "sent", "sent"), 0),
]
FLOOD_FREE = 34        # free entries after ten flood messages
WHOLE_FILLS = (16, 8, 4, 2, 1)


def last_piece_room(seed):
    # The queues are filled by held partial copies of 99 entries and by whole
    # copies of one entry, which five indices give each port in its own number
    # (16, 8, 4, 2 and 1 copies). The split message then gives every port a
    # first piece of 3 entries (PRBs 0 to 19 or 0 to 9) or of 44 entries and a
    # second one of 4 (PRBs 0 to 39), and a last piece of 4.
    setup = Setup(horizon_us=420.0)
    flood = setup.add_eaxc(0x1001)
    split = setup.add_eaxc(0x1002)
    fills = [setup.add_eaxc(0x1003 + k) for k in range(len(WHOLE_FILLS))]
    for port, (free, prbs, _, _) in zip(setup.ports, ROOM_PORTS):
        port.take(split, prbs=prbs)
        if free is None:
            continue
        port.take(flood, prbs=(100, 199))
        extra = FLOOD_FREE - free
        for index, count in zip(fills, WHOLE_FILLS):
            if extra >= count:
                port.take(index)
                extra -= count
    setup.windows({0: (200.0, 5.0), 1: (200.0, 5.0), 2: (200.0, 5.0)})
    traffic = Traffic(setup, seed=seed)

    sections = [fr.CSection(i, 100 * (i % 2), 10) for i in range(180)]
    for _ in range(10):
        traffic.place(traffic.cplane(0x1001, sections), 380.0)
    for k, count in enumerate(WHOLE_FILLS):
        for _ in range(count):
            traffic.place(traffic.uplane(0x1003 + k, [fr.USection(1, 0, 1, BFP9)]), 380.0)

    # Section 0 (PRBs 0 to 9), the odd sections up to 83 (PRBs 20 to 29),
    # section 86 (PRBs 30 to 39) and the last (PRBs 10 to 19) can pass
    codes = {0: 0, 86: 30, 172: 10}
    codes.update({i: 20 for i in range(1, 84, 2)})
    body = [fr.CSection(i, codes.get(i, 100), 10) for i in range(173)]
    traffic.place(traffic.cplane(0x1002, body), 380.0)
    return traffic.stream(end_after_us=420.0), ("split copies whose pieces find the queue nearly"
                                                " full")


# =============================================================================
# Split copies met by a flush or a full queue while they are built
# =============================================================================

# PRB start of the coded sections of a long C-plane message, the others at PRB
# 100: a filter on PRBs 0 to 9 takes section 0, one on 0 to 19 also takes
# section 2, and one on 0 to 39 also takes sections 100, 170, 176 and the last
# section, 184
BUILD_CODES = {0: 0, 2: 10, 100: 20, 170: 20, 176: 20, 184: 30}
BUILD_SECTIONS = 185
# Byte of the coded message at which the tx reset is written or the DU clock
# stops. The first piece, closed at byte 710, is queued by then, and section
# 100 has been seen. The later pieces close from byte 1,390 on.
BUILD_EVENT_BYTE = 1080
# Filter of the coded message on each port and what becomes of its copy. The
# flood and the whole fills leave port 8 one free entry.
BUILD_PORTS = [
    (by_prb(0, 9), "empty remainder"),
    (by_prb(0, 9), "empty remainder"),
    (by_prb(0, 19), "empty remainder"),
    (by_prb(0, 19), "empty remainder"),
    (by_prb(0, 39), "later piece"),
    (by_prb(0, 39), "later piece"),
    (by_section(0, 4094), "two later pieces"),
    (by_section(0, 4094), "two later pieces"),
    (by_prb(0, 39), "first piece dropped"),
    (EVERY, "whole"),
]

# A short coded message of 84 sections, 672 bytes from its first section to
# its end, so that no copy splits. The tx reset comes at byte 392, after the
# runs of sections 0 and 10 have closed and before those of 65 and 75.
SHORT_CODES = {0: 0, 10: 10, 65: 20, 75: 20, 83: 30}
SHORT_SECTIONS = 84
SHORT_RESET_BYTE = 392
SHORT_PORTS = [
    (by_section(0, 4094), "whole"),
    (by_section(0, 4094), "whole"),
    (by_prb(0, 39), "piece"),
    (by_prb(0, 39), "piece"),
    (by_prb(20, 39), "piece"),
    (by_prb(20, 39), "piece"),
    (by_prb(500, 599), "empty"),
    (by_prb(500, 599), "empty"),
    (EVERY, "whole by configuration"),
    (by_prb(0, 9), "piece"),
]
HELD_WINDOWS = {0: (200.0, 5.0), 1: (200.0, 5.0), 2: (200.0, 5.0)}


def coded_message(traffic, eaxc, count, codes):
    return traffic.cplane(eaxc, [fr.CSection(i, codes.get(i, 100), 10) for i in range(count)])


def build_setup(table, plane="C"):
    setup = Setup(horizon_us=420.0)
    flood = setup.add_eaxc(0x1001)
    coded = setup.add_eaxc(0x1002)
    uplink = setup.add_eaxc(0x1003)
    user = setup.add_eaxc(0x1004)
    fills = [setup.add_eaxc(0x1005 + k) for k in range(len(WHOLE_FILLS))]
    for port, (choice, fate) in zip(setup.ports, table):
        sections, prbs = choice
        port.take(coded, c=plane == "C", u=plane == "U", sections=sections, prbs=prbs)
        port.take(uplink, u=False)
        port.take(user, c=False)
        if fate == "first piece dropped":
            port.take(flood, prbs=(100, 199))
            for index in fills:
                port.take(index)
    setup.windows(HELD_WINDOWS)
    return setup


def build_traffic(setup, seed, flood):
    # Two whole U-plane copies are sent, then two uplink C-plane copies wait
    # in class 1. With flood, the messages of last_piece_room fill the queue
    # of the port that takes them.
    traffic = Traffic(setup, seed=seed)
    for _ in range(2):
        traffic.place(traffic.uplane(0x1004, [fr.USection(1, 0, 12, BFP9)]), 100.0, gap_bytes=40)
    traffic.idle(20.0)
    uplink = traffic.cplane(0x1003, [fr.CSection(i, 20 * i, 20) for i in range(3)], direction=0)
    for _ in range(2):
        traffic.place(uplink, 380.0, gap_bytes=40)
    if flood:
        sections = [fr.CSection(i, 100 * (i % 2), 10) for i in range(180)]
        for _ in range(10):
            traffic.place(traffic.cplane(0x1001, sections), 380.0)
        for k, count in enumerate(WHOLE_FILLS):
            for _ in range(count):
                traffic.place(traffic.uplane(0x1005 + k, [fr.USection(1, 0, 1, BFP9)]), 380.0)
    return traffic


def split_build_tx_reset(seed):
    # Every copy is held for its window when a soft tx reset comes inside the
    # coded message. The time stays invalid after the reset, so every later
    # piece meets the flush. The flush walk of a full queue takes about 40 us,
    # which the end leaves room for.
    traffic = build_traffic(build_setup(BUILD_PORTS), seed, flood=True)
    t = traffic.place(coded_message(traffic, 0x1002, BUILD_SECTIONS, BUILD_CODES), 380.0)
    t_reset = t + (8 + BUILD_EVENT_BYTE) * traffic.byte_ns
    traffic.event(Item("reset", t_reset, domain="tx"))
    traffic.t_next = t_reset + 20_000.0
    return traffic.stream(end_after_us=50.0), ("a tx reset between the first and the later pieces"
                                               " of split copies, one port's queue full")


def short_build_tx_reset(seed):
    # A soft tx reset inside a message that splits on no port: copies whose
    # shape is fixed at the last section, unsplit pieces with runs on either
    # side of the reset, and empty results
    traffic = build_traffic(build_setup(SHORT_PORTS), seed, flood=False)
    t = traffic.place(coded_message(traffic, 0x1002, SHORT_SECTIONS, SHORT_CODES), 380.0)
    t_reset = t + (8 + SHORT_RESET_BYTE) * traffic.byte_ns
    traffic.event(Item("reset", t_reset, domain="tx"))
    traffic.t_next = t_reset + 20_000.0
    return traffic.stream(end_after_us=20.0), ("a tx reset inside a message whose copies are"
                                               " shaped at its last section")


# Sections of the U-plane message cut by the DU loss, as (PRB start, PRBs):
# sections 0, 2 and 24 are taken as in BUILD_CODES, section 26 of 20 PRBs
# runs from byte 858 to 1,422 and holds the cut at byte 1,150, so that the
# section headers that reach dp do not depend on how much of the frame's
# end is lost
LOSS_SECTIONS = ([(0, 1), (100, 1), (10, 1)] + [(100, 1)] * 21 + [(20, 1), (100, 1), (100, 20)]
                 + [(100, 1), (30, 1)])
LOSS_BYTE = 1150


def split_build_du_loss(seed):
    # The DU clock stops inside the message, so the DU-loss flush meets the
    # copies in build and their queued first pieces. After ingress reopens,
    # the message comes again whole in its window on every port.
    traffic = build_traffic(build_setup(BUILD_PORTS, plane="U"), seed, flood=True)
    message = traffic.uplane(0x1002, [fr.USection(i, prb, count, BFP9)
                                      for i, (prb, count) in enumerate(LOSS_SECTIONS)])
    t = traffic.place(message, 380.0)
    t_loss = t + (8 + LOSS_BYTE) * traffic.byte_ns
    traffic.event(Item("du_loss", t_loss, duration=20_000.0))
    traffic.t_next = t_loss + 20_000.0 + 100_000.0 + 15_000.0
    for _ in range(2):
        traffic.place(message, 150.0, gap_bytes=40)
    return traffic.stream(end_after_us=60.0), ("the DU clock lost between the first and the later"
                                               " pieces of split copies, one port's queue full")


# The loss comes 2.3 us after a first piece starts in the fast run of the
# model, so that no copy starts within 1.5 us of the flush in either run
HANDOVER_LOSS_US = 16.0


def split_handover_du_loss(seed, loss_after_open_us=HANDOVER_LOSS_US):
    # Twelve U-plane messages of 23 one-PRB sections, held for one symbol on
    # every port, which takes the even sections. Each copy is a first piece
    # of 11 extents, closed 64 bytes before its frame ends so that its padding
    # does not depend on its wait, and a last piece of one section. Their
    # window opens at once, and the DU clock stops while the ports drain the
    # backlog, with the port FIFOs full and a piece half handed over to each
    # read engine.
    setup = Setup(horizon_us=250.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports:
        port.take(index, prbs=(0, 99))
    setup.windows({0: (100.0, 20.0), 1: (100.0, 20.0), 2: (100.0, 20.0)})
    traffic = Traffic(setup, seed=seed)
    message = traffic.uplane(0x1001, [fr.USection(i, 100 * (i % 2), 1, BFP9) for i in range(23)])
    held = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next) + 200_000))
    for _ in range(12):
        traffic.place(message, 0.0, fields=held[1:], gap_bytes=40)
    t_open = traffic.clock.sim_time(held[0] - 100_000)
    if traffic.t_next > t_open:
        raise SystemExit("gen_streams: split_handover_du_loss: the held frames run past the opening")
    t_loss = t_open + loss_after_open_us * 1000
    traffic.event(Item("du_loss", t_loss, duration=20_000.0))
    traffic.t_next = t_loss + 20_000.0 + 100_000.0 + 15_000.0
    for _ in range(2):
        traffic.place(message, 70.0, gap_bytes=40)
    return traffic.stream(end_after_us=40.0), ("the DU clock lost while every port drains a backlog"
                                               " of split copies")


def first_piece_status(seed):
    # Long U-plane frames whose first section, of 10, 24 or 30 PRBs, closes the
    # first piece long before the frame ends. Ports 0 to 4 take that section
    # alone and queue a marker behind the piece; ports 5 to 9 also take the
    # last five sections and queue a last piece.
    setup = Setup(horizon_us=200.0)
    index = setup.add_eaxc(0x1001)
    for port in setup.ports[:5]:
        port.take(index, sections=(1, 1))
    for port in setup.ports[5:]:
        port.take(index, prbs=(0, 39))
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)

    def message(first_prbs):
        size = 26 + 4 + 4 + first_prbs * 28
        count = (1518 - 4 - size) // 32
        sections = [fr.USection(1, 0, first_prbs, BFP9)]
        sections += [fr.USection(2 + k, 40 + k, 1, BFP9) for k in range(count - 5)]
        sections += [fr.USection(2 + count - 5 + k, k, 1, BFP9) for k in range(5)]
        return traffic.uplane(0x1001, sections)

    # The bit flipped in a bad frame is in its FCS, or in a section 200 bytes
    # before its end
    for first_prbs in (10, 24, 30):
        for mutate in (None, invert_fcs, lambda frame: flip_bit(len(frame) - 200)(frame)):
            traffic.place(message(first_prbs), 70.0, exact=True, gap_bytes=40, mutate=mutate)
    return traffic.stream(end_after_us=40.0), ("first pieces read whole while their frame arrives,"
                                               " then a bad FCS")


def read_ahead_1522(seed):
    # Tagged 1,522-byte U-plane frames at line rate. The first 64 have no
    # candidate port and only move the ring head, so that the 40 copied ones,
    # which every port takes whole while its window is open, cross the wrap
    # of the 16,384 words.
    setup = Setup(horizon_us=200.0)
    index = setup.add_eaxc(0x1001)
    setup.add_eaxc(0x1002)
    for port in setup.ports:
        port.take(index)
    setup.windows(ON_TIME_WINDOWS)
    traffic = Traffic(setup, seed=seed)
    sections = [fr.USection(1, 0, 53, BFP9)]
    for k in range(104):
        eaxc = 0x1002 if k < 64 else 0x1001
        traffic.place(traffic.uplane(eaxc, sections, vlan=(k % 8, 0, 7)), 70.0, gap_bytes=16)
    return traffic.stream(end_after_us=30.0), ("1522-byte frames at line rate, copied whole while"
                                               " they arrive, across the ring wrap")


# =============================================================================
# Port registers written in traffic
# =============================================================================

# The testbench clocks a write's last data bit two SCLK half periods before
# CS_N rises, and a one-word write holds the port for 5.7 us at 10 MHz.
SPI_LAST_BIT_NS = 100.0
SPI_WRITE_NS = 5700.0
DISABLED_PORTS = (2, 5, 8)


def enable_clear_queued(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x1001)
    setup.every_port_takes_all()
    setup.windows({c: (17.0, 2.0) for c in range(rm.NUM_CLASSES)})
    traffic = Traffic(setup, seed=seed)
    message = traffic.uplane(0x1001, [fr.USection(1, 0, 4, BFP9)])

    # Six messages for two symbols, queued on every port well before either window opens
    local = traffic.clock.local(traffic.t_next)
    first = next_symbol(setup.mu, int(local + 52_000))
    second = next_symbol(setup.mu, first[0] + 1)
    for air in (first, first, first, second, second, second):
        traffic.place(message, 0.0, fields=air[1:], gap_bytes=100)

    # One write a port, each clear of the others' SPI transfers
    t = traffic.t_next + 4000.0
    for port in DISABLED_PORTS:
        traffic.event(Item("write", t, address=rm.port_reg(port, rm.PR_ENABLE), value=0))
        t += SPI_WRITE_NS + 500.0

    # Later messages find the three ports disabled
    traffic.t_next = t + 2000.0
    for _ in range(4):
        traffic.place(message, 30.0, gap_bytes=100)
    return traffic.stream(end_after_us=60.0), ("ENABLE of ports 2, 5 and 8 cleared with six copies"
                                               " queued on every port, before their windows open")


ADDRESS_PORT = 5
ADDRESS_REGISTERS = (rm.PR_DA_HI, rm.PR_DA_LO, rm.PR_SA_HI, rm.PR_SA_LO, rm.PR_VLAN)
ADDRESS_BATCH = 11                                 # copies sent for one symbol

# Last data bit against the first preamble bit, 100 ns apart over the whole
# span and 4 ns apart where a commit 100 ns to 250 ns after the bit meets the
# 16 header bytes. The commit moves in steps of a ctl cycle, so only the fine
# steps land it between two bytes of one field.
ADDRESS_OFFSETS_NS = tuple(sorted(set(range(-400, 601, 100)) | set(range(-300, 101, 4))))


def fresh_value(rng, offset, old):
    """A register value that differs from the old one in every byte, so that
    a copy built from both shows it. A VLAN ID differs in both of its bytes."""
    width = 2 if offset in (rm.PR_DA_HI, rm.PR_SA_HI, rm.PR_VLAN) else 4
    while True:
        value = rng.randrange(1 << 8 * width) & ADDRESS_MASKS[offset]
        if offset == rm.PR_DA_HI:
            value = value & 0xFCFF | 0x0200          # a locally administered unicast address
        if all(value >> 8 * k & 0xFF != old >> 8 * k & 0xFF for k in range(width)):
            return value


def address_write_header(seed):
    # A 3 us guard holds the first copy of each symbol until open + guard,
    # past the retimer's hand-over at the opening and the read that follows,
    # so its launch is the launch gate's alone.
    setup = Setup(mu=0, horizon_us=300.0, guard_ns=3000)
    setup.add_eaxc(0x1001)
    for port in setup.ports:
        port.enable = port.index == ADDRESS_PORT
        if port.enable:
            port.take(0)
    setup.windows({c: (75.0, 2.0) for c in range(rm.NUM_CLASSES)})
    traffic = Traffic(setup, seed=seed)
    rng = traffic.rng

    # Copies of 710 and 738 bytes, so that their preambles fall at several
    # phases of the 40 ns in which the tx and ctl clocks repeat. Each takes
    # longer on the wire than a write over SPI.
    messages = [traffic.uplane(0x1001, [fr.USection(1, 0, prbs, BFP9)], vlan=(5, 1, 0))
                for prbs in (24, 25)]

    # Batches of copies held for one symbol each, every batch queued before its window opens
    count = len(ADDRESS_REGISTERS) * len(ADDRESS_OFFSETS_NS)
    air = next_symbol(setup.mu, int(traffic.clock.local(traffic.t_next) + 150_000))
    for _ in range(-(-count // ADDRESS_BATCH)):
        traffic.t_next = max(traffic.t_next, traffic.clock.sim_time(air[0] - 150_000))
        for index in range(ADDRESS_BATCH):
            traffic.place(messages[index % 2], 0.0, fields=air[1:])
        last_air = air[0]
        air = next_symbol(setup.mu, air[0] + 1)
    tail_us = (traffic.clock.sim_time(last_air) - traffic.t_next) / 1000 + 5.0

    # The first preamble bit of each copy, which the writes do not move
    plain = run_model(traffic.stream(end_after_us=tail_us))
    starts = []
    for key in sorted(plain.slow.copies):
        fast, slow = plain.fast.copies[key], plain.slow.copies[key]
        require(fast.t_start == slow.t_start, "address_write_header",
                "copy of frame %d starts at %s and %s ns" % (key[0], fast.t_start, slow.t_start))
        starts.append(slow.t_start)

    config = rm.Config()
    for addr, data in setup.regs():
        rm.apply_write(config, addr, data)
    values = address_registers(config.ports[ADDRESS_PORT])
    for index, t_start in enumerate(starts[:count]):
        offset = ADDRESS_REGISTERS[index % len(ADDRESS_REGISTERS)]
        shift = ADDRESS_OFFSETS_NS[index // len(ADDRESS_REGISTERS)]
        values[offset] = fresh_value(rng, offset, values[offset])
        traffic.event(Item("write", t_start + shift + SPI_LAST_BIT_NS,
                           address=rm.port_reg(ADDRESS_PORT, offset), value=values[offset]))
    return traffic.stream(end_after_us=tail_us), ("DA, SA and VLAN of port 5 written with the last data"
                                                  " bit 400 ns before to 600 ns after a copy's preamble")


# =============================================================================
# Power-on state
# =============================================================================

POWER_ON_END_NS = 20_000.0


def power_on(seed):
    # Nothing is written, so every register keeps its reset value. The time
    # base has seen no PPS edge and waits for TOD_NEXT_SEC.
    stream = Stream()
    stream.items = [Item("end", POWER_ON_END_NS)]
    return stream, "no configuration and no traffic, every register read at its reset value"


def power_on_registers():
    status = [(rm.STAT_PLL_A_LOCK, 1), (rm.STAT_PLL_B_LOCK, 1), (rm.STAT_DU_CLOCK, 1),
              (rm.STAT_TIME_VALID, 0), (rm.STAT_TIME_NEED_SEC, 1), (rm.STAT_PPS_LOST, 0),
              (rm.STAT_STORE_EMPTY, 1), (rm.STAT_DU_RESET, 0), (rm.STAT_DP_RESET, 0),
              (rm.STAT_TX_RESET, 0)]
    mask = sum(1 << bit for bit, _ in status)
    value = sum(level << bit for bit, level in status)
    return rm.reset_registers() + [(rm.REG_STATUS, mask, value),
                                   (rm.REG_IRQ_STATUS, 0xFFFFFFFF, 1 << rm.IRQ_TIME_NEED_SEC)]


# Each port's U-plane window is 4 units longer than the previous port's, and
# each frame one section header (32 ns on the wire) shorter than the previous
# frame, so the spare time of a window over its copy runs from 0 to 2.5 us in
# steps of 32 ns. Every frame is held for its window, so the launch rule alone
# decides which copies leave.
GUARD_FRAMES = 8
GUARD_PRBS = 48
GUARD_CLOSE_US = 20.0
GUARD_STEP_UNITS = 4
GUARD_SYMBOL_US = 40.0


def guard_at_close(seed):
    setup = Setup(horizon_us=200.0)
    setup.add_eaxc(0x2001)
    setup.every_port_takes_all()
    traffic = Traffic(setup, seed=seed)

    def message(count):
        per_section = [GUARD_PRBS // count + (i < GUARD_PRBS % count) for i in range(count)]
        starts = [sum(per_section[:i]) for i in range(count)]
        return traffic.uplane(0x2001, [fr.USection(i, starts[i], n, BFP9)
                                       for i, n in enumerate(per_section)])

    messages = [message(GUARD_FRAMES - f) for f in range(GUARD_FRAMES)]
    longest = len(fr.with_fcs(fr.pad60(messages[0][0]((0, 0, 0, 0), 0))))
    wire_ns = (8 + longest) * 8
    close = units(GUARD_CLOSE_US)
    shortest_window = math.ceil(wire_ns / rm.UNITS_NS)
    for port in setup.ports:
        length = shortest_window + GUARD_STEP_UNITS * port.index
        port.windows = {c: ((close + length) * rm.UNITS_NS / 1000, close * rm.UNITS_NS / 1000)
                        for c in range(rm.NUM_CLASSES)}

    for build in messages:
        traffic.place(build, 60.0, at=traffic.t_next + GUARD_SYMBOL_US * 1000)
    return traffic.stream(end_after_us=60.0), ("copies held for windows from their own length to"
                                               " 2.5 us longer, GUARD at its reset value")


CI_STREAMS = {
    "full_rate": full_rate,
    "filtered_mix": filtered_mix,
    "early_late_dup_corrupt": early_late_dup_corrupt,
    "interleaved_classes": interleaved_classes,
    "latency_idle_1522": latency_idle_1522,
    "bad_fcs_queued": bad_fcs_queued,
    "corrupt_seqid": corrupt_seqid,
    "du_fast_ref_slow": du_fast_ref_slow,
    "du_slow": du_slow,
    "du_loss_midframe": du_loss_midframe,
}

FULL_STREAMS = {
    "full_rate_5ms": full_rate_5ms,
    "min_flood_lifetime": min_flood_lifetime,
    "du_fast_ref_slow_long": du_fast_ref_slow_long,
}

# full-size streams small enough to commit; the others are written at build time
COMMITTED_FULL = ("min_flood_lifetime",)

# one review row each; their seeds follow those above, so older streams keep theirs
DIRECTED_STREAMS = {
    "scattered_sections": scattered_sections,
    "dense_sections": dense_sections,
    "short_early_copy": short_early_copy,
    "late_beyond_wrap": late_beyond_wrap,
    "partial_flood_q_full": partial_flood_q_full,
    "pps_glitch": pps_glitch,
    "ingress_toggle": ingress_toggle,
    "selective_long_message": selective_long_message,
}

# Time base, DU clock and buffer protocol cases at the pins
PIN_STREAMS = {
    "time_step": time_step,
    "pps_loss": pps_loss,
    "tx_reset_need_sec": tx_reset_need_sec,
    "timebase_pps_glitch": timebase_pps_glitch,
    "du_loss_slow_clock": du_loss_slow_clock,
    "read_far_clock_stopped": read_far_clock_stopped,
    "release_at_du_loss": release_at_du_loss,
    "bad_frame_at_writer": bad_frame_at_writer,
    "reclaim_against_release": reclaim_against_release,
    "merged_releases": merged_releases,
    "tx_reset_window_close": tx_reset_window_close,
}

# Streams for a requirement that the design misses. They are written only when
# named, and the review refuses them until the design and the model meet it.
# the cases with a shortened second, once more with the real one, outside CI
FULL_SECOND_STREAMS = {
    name + "_full": (lambda function: lambda seed: function(seed, REAL_SECOND_CYCLES))(function)
    for name, function in (("time_step", time_step), ("pps_loss", pps_loss),
                           ("tx_reset_need_sec", tx_reset_need_sec),
                           ("timebase_pps_glitch", timebase_pps_glitch))
}

OPEN_STREAMS = {}

# DU loss streams, predicted once for each frame that may be the first taken
RESUME_STREAMS = {
    "du_resume_between": du_resume_between,
    "du_resume_midframe": du_resume_midframe,
    "du_resume_gap": du_resume_gap,
    "du_resume_minimum": du_resume_minimum,
}

# Latency sweep of selective copies; only the short one runs in CI
SWEEP_STREAMS = {
    "latency_sweep_short": latency_sweep_short,
    "latency_sweep_narrow": latency_sweep_narrow,
    "latency_sweep_wide": latency_sweep_wide,
}

# Later directed streams, listed last so that older streams keep their seeds
LATE_DIRECTED_STREAMS = {
    "one_byte_word_pair": one_byte_word_pair,
}

# Directed cases of the split copies model, listed last so that older streams
# keep their seeds
SPLIT_STREAMS = {
    "split_bad_end": split_bad_end,
    "split_marker_tx_flush": split_marker_tx_flush,
    "split_marker_time_step": split_marker_time_step,
    "first_piece_status": first_piece_status,
    "split_build_time_step": split_build_time_step,
    "last_piece_room": last_piece_room,
    "read_ahead_1522": read_ahead_1522,
    "split_reading_time_step": split_reading_time_step,
}

# Split copies met by a flush or a full queue in build, listed last so that
# older streams keep their seeds
BUILD_STREAMS = {
    "split_build_tx_reset": split_build_tx_reset,
    "short_build_tx_reset": short_build_tx_reset,
    "split_build_du_loss": split_build_du_loss,
    "split_handover_du_loss": split_handover_du_loss,
}

# DU-loss flush of copies waiting in the port FIFOs, of full queues and of
# copies in their hand-over, with seeds of their own
DU_LOSS_STREAMS = {
    "du_loss_waiting_copy": du_loss_waiting_copy,
    "du_loss_full_queues": du_loss_full_queues,
    "du_loss_full_pieces": du_loss_full_pieces,
    "du_loss_handover_sweep": du_loss_handover_sweep,
}

# The other side of du_resume_gap's margin, on the same traffic and seed
RESUME_PAIR_STREAMS = {
    "du_resume_gap_kept": du_resume_gap_kept,
}

# The longest first piece and frames past their message, with seeds of their own
PIECE_LENGTH_STREAMS = {
    "longest_first_piece": longest_first_piece,
    "frame_past_message": frame_past_message,
}

# Port registers written in traffic, with seeds of their own
PORT_WRITE_STREAMS = {
    "enable_clear_queued": enable_clear_queued,
    "address_write_header": address_write_header,
}

# Reset values and the guard band after power-on, with seeds of their own. The
# copies of guard_at_close that leave in one run and not in the other are
# marginal, so the launch rule is checked on whichever of them the RTL sends.
POWER_ON_STREAMS = {
    "power_on": power_on,
    "guard_at_close": guard_at_close,
}

# Soft du_rx resets with copies behind the one on the wire, with seeds of
# their own
DU_RESET_STREAMS = {
    "reset_du_waiting_copy": reset_du_waiting_copy,
}


# =============================================================================
# Checks on the prediction
# =============================================================================

def totals(prediction, names):
    counters = prediction.expect.counters
    out = {}
    for name in names:
        if name in rm.RX_COUNTERS:
            out[name] = counters[rm.rx_counter_addr(name)][0]
        else:
            out[name] = sum(counters[rm.tx_counter_addr(p, name)][0] for p in range(rm.NUM_PORTS))
    return out


def require(condition, name, text):
    if not condition:
        raise SystemExit("gen_streams: %s: %s" % (name, text))


def review(name, stream, prediction):
    """Stream-specific conditions that the prediction must meet."""
    marginal = len(prediction.marginal)
    if name == "guard_at_close":
        review_guard(name, prediction)
    else:
        require(not prediction.ranges, name, "counters too close to call: %s"
                % ", ".join(rm.counter_name(a) for a in prediction.ranges[:6]))
        require(marginal == 0, name, "%d marginal copies" % marginal)
    t = totals(prediction, ["tx_frames", "tx_late", "late_queue", "tx_bad_frame", "q_full",
                            "tx_inverted_fcs", "tx_underrun", "tx_flushed", "out_of_order",
                            "sec_straddle", "sec_filtered", "msg_empty", "rx_duplicate",
                            "rx_seq_gap", "rx_fcs_error", "rx_truncated", "rx_malformed",
                            "rx_horizon", "rx_unknown_eaxc", "rx_not_ecpri", "rx_fragment",
                            "rx_unsupported", "rx_runt", "rx_oversize", "rx_store_full"])
    on_time_only = name in ("full_rate", "full_rate_5ms", "du_fast_ref_slow", "du_slow",
                            "du_fast_ref_slow_long", "latency_idle_1522", "interleaved_classes")
    if on_time_only:
        require(t["tx_late"] == t["late_queue"] == t["q_full"] == 0, name, "on-time copies dropped: %s" % t)
    if name in ("full_rate", "full_rate_5ms", "du_fast_ref_slow", "du_slow", "du_fast_ref_slow_long",
                "min_flood_lifetime", "bad_fcs_queued", "early_late_dup_corrupt", "latency_idle_1522"):
        require(prediction.store_empty, name, "store not empty at the end")
    if name == "early_late_dup_corrupt":
        # tx_underrun needs a data stop (DU loss or dp reset), which du_loss_midframe has
        for counter in ("tx_late", "late_queue", "tx_bad_frame", "tx_inverted_fcs",
                        "rx_duplicate", "rx_fcs_error", "rx_truncated", "rx_malformed", "rx_horizon",
                        "rx_unknown_eaxc", "rx_not_ecpri", "rx_fragment", "rx_unsupported", "rx_runt",
                        "rx_oversize"):
            require(t[counter] > 0, name, "no %s" % counter)
    if name == "filtered_mix":
        for counter in ("sec_straddle", "sec_filtered", "msg_empty"):
            require(t[counter] > 0, name, "no %s" % counter)
    if name == "longest_first_piece":
        leads = [c.lead for c in prediction.slow.copies.values() if c.lead is not None]
        require(sum(lead > MAX_WIRE for lead in leads) >= 50, name,
                "%d first pieces padded past 1,518 bytes" % sum(lead > MAX_WIRE for lead in leads))
        for line in prediction.expect.copies:
            longest = line.wire_range[1] if line.wire_range else len(line.pattern) // 2 - 4
            require(longest <= MAX_WIRE, name, "a copy of %d bytes" % longest)
    if name == "frame_past_message":
        firsts = [c for c in prediction.slow.copies.values() if c.first_piece and not c.whole]
        require(len(firsts) >= 10 and all(c.fate == "sent" and c.inverted and not c.underrun
                                          for c in firsts), name, "first pieces not all inverted")
        require(t["rx_malformed"] == 10 and t["tx_underrun"] == 0, name, str(t))
    if name == "interleaved_classes":
        require(t["out_of_order"] > 0, name, "no out_of_order")
    if name == "bad_fcs_queued":
        require(t["tx_bad_frame"] == 2 * rm.NUM_PORTS and t["tx_inverted_fcs"] == 0, name, str(t))
    if name == "corrupt_seqid":
        require(t["rx_duplicate"] == 0 and t["rx_fcs_error"] == 1, name, str(t))
    if name == "du_loss_midframe":
        require(t["tx_underrun"] > 0 and t["tx_flushed"] > 0, name, str(t))
    if name == "min_flood_lifetime":
        require(t["q_full"] >= rm.NUM_PORTS and t["tx_late"] == t["late_queue"] == 0, name, str(t))
        flood = [c for c in prediction.slow.copies.values() if c.whole and c.fate != "sent"]
        require(not flood, name, "%d flood copies dropped" % len(flood))
    if name == "latency_idle_1522":
        for copy in prediction.slow.sent:
            require(copy.t_start - copy.frame.t <= 10_000, name, "latency %.1f ns" % (copy.t_start - copy.frame.t))
    if name == "du_fast_ref_slow_long":
        plain = run_model(stream, shorten_gap=False)
        late = totals(plain, ["tx_late", "late_queue"])
        require(late["tx_late"] + late["late_queue"] > 0, name,
                "the stream is too short: without gap shortening nothing goes late")
    if (name in DIRECTED_STREAMS or name in OPEN_STREAMS or name in LATE_DIRECTED_STREAMS
            or name in PIN_STREAMS):
        review_directed(name, prediction, t)
    if name in SWEEP_STREAMS:
        review_sweep(name, stream, prediction, t)
    if name in FULL_SECOND_STREAMS:
        review_pins(name, prediction, t)
    if name in DU_LOSS_STREAMS:
        review_du_loss(name, stream, prediction)
    if name in DU_RESET_STREAMS:
        review_du_reset(name, stream, prediction)
    if name in SPLIT_STREAMS:
        review_split(name, stream, prediction, t)
    if name in BUILD_STREAMS:
        review_build(name, stream, prediction, t)
    if name in PORT_WRITE_STREAMS:
        review_port_writes(name, stream, prediction, t)
    return t


def review_guard(name, prediction):
    # Copies the window holds with 0 to 2 x GUARD to spare, which only a
    # guard band of 0 would send, and copies sent in one run and in both
    fates = {}
    for key, fast in prediction.fast.copies.items():
        slow = prediction.slow.copies[key]
        spare = fast.close_t - fast.open_t - fast.dur
        arrived = prediction.fast.t_after(fast.frame, fast.frame.wire_len)
        require({fast.fate, slow.fate} <= {"sent", "tx_late"} and arrived < fast.open_t,
                name, "a copy %s or not held for its window" % fast.fate)
        if fast.fate == slow.fate == "tx_late" and spare >= 0:
            fates.setdefault("late", []).append(spare)
        elif fast.fate != slow.fate:
            fates.setdefault("marginal", []).append(spare)
        elif fast.fate == "sent":
            fates.setdefault("sent", []).append(spare)
    short = [spare for spare in fates.get("late", []) if spare < 2 * rm.GUARD_DEFAULT_NS]
    require(len(short) >= 10 and len(fates.get("marginal", [])) >= 10 and len(fates.get("sent", [])) >= 10,
            name, "copies late, marginal and sent: %s" % {k: len(v) for k, v in fates.items()})


def review_directed(name, prediction, t):
    slow = prediction.slow
    copies = list(slow.copies.values())
    sent = [c for c in copies if c.fate == "sent"]
    if name in ("scattered_sections", "dense_sections", "short_early_copy", "pps_glitch"):
        require(len(sent) == len(copies) and t["tx_inverted_fcs"] == 0, name, "copies dropped: %s" % t)
    # the status is final when such a copy is read, so the start threshold alone holds it
    early = [c for c in copies if slow.t_after(c.frame, c.frame.wire_len) < c.open_t]
    if name == "scattered_sections":
        require(len(early) == len(copies), name, "a frame is still arriving when its window opens")
        # pieces, by extents and data bytes before the first piece's padding
        shapes = [(c.entries - 2, sum(length for _, length in c.runs))
                  for c in copies if not c.whole]
        require((18, 166) in shapes, name, "no piece of 18 extents and 166 bytes")
        require(max(e for e, _ in shapes) >= 50, name, "no piece of 50 extents or more")
        require(any(1 < e and 64 + 24 * e < length for e, length in shapes), name,
                "no copy whose start threshold is below its length")
    if name == "dense_sections":
        require(max(len(f.msg.sections) for f in slow.frames) == 213 and t["rx_malformed"] == 0,
                name, "no well-formed frame of 213 sections")
    if name == "short_early_copy":
        # the threshold counts data bytes in the port FIFO, not a first piece's padding
        short = [c for c in early
                 if (len(c.data) if c.whole else sum(n for _, n in c.runs)) < START_THRESHOLD]
        require(len({c.port for c in short if not c.whole}) == 5 and len(short) >= 60, name,
                "too few early copies below the threshold: %d" % len(short))
    if name == "late_beyond_wrap":
        require(t["late_queue"] == 14 * rm.NUM_PORTS and t["tx_late"] == 0 and t["rx_horizon"] == 0,
                name, str(t))
    if name == "partial_flood_q_full":
        dropped = [c.port for c in copies if c.fate == "q_full"]
        require(set(dropped) == set(range(8)) and t["tx_late"] == t["late_queue"] == 0, name, str(t))
    if name == "pps_glitch":
        time = totals(prediction, ["tx_time_step", "rx_time_invalid"])
        require(time["tx_time_step"] == time["rx_time_invalid"] == 0, name, str(time))
    if name == "ingress_toggle":
        review_ingress_toggle(name, prediction)
    if name == "one_byte_word_pair":
        require(len(sent) == len(copies) and t["tx_inverted_fcs"] == 0, name, "copies dropped: %s" % t)

        def has(copy, pair):
            counts = word_bytes(copy.runs)
            return any(tuple(counts[i:i + 2]) == pair for i in range(len(counts) - 1))
        ones = sorted(c.port for c in sent if has(c, (1, 1)))
        require(len(ones) >= 3 and {5, 7} <= set(ones), name,
                "copies with two one-byte words in a row on ports %s" % ones)
        require(any(c.port == 7 and has(c, (1, 2)) for c in sent), name,
                "no copy with a one-byte word followed by a two-byte word")
    if name in PIN_STREAMS:
        review_pins(name, prediction, t)
    if name == "selective_long_message":
        # the requirement: at most 10 us from the frame's first preamble byte
        # to the copy's, at an idle port with the window open
        for run in (prediction.fast, prediction.slow):
            late = [c for c in run.copies.values() if c.fate != "sent" or c.t_start - c.frame.t > 10_000]
            if late:
                ready = min(c.t_ready - c.frame.t for c in late) / 1000
                require(False, name, "%d of %d copies miss 10 us in the %s run (%s), the earliest"
                        " ready %.2f us after its frame began" % (
                            len(late), len(run.copies), run.timing.name,
                            ", ".join(sorted({c.fate for c in late})), ready))


def review_pins(name, prediction, t):
    name = name[:-len("_full")] if name.endswith("_full") else name
    slow = prediction.slow
    stream = slow.stream
    time = totals(prediction, ["tx_time_step", "rx_time_invalid"])
    require(prediction.store_empty, name, "store not empty at the end")
    require(t["tx_late"] == 0, name, "copies late on the wire: %s" % t)
    last_edge = max(item.t for item in stream.items if item.kind == "pps")
    after = [c for c in slow.sent if c.frame.t > last_edge + 20_000]
    if name in ("time_step", "pps_loss", "tx_reset_need_sec"):
        require(time["rx_time_invalid"] > 0 and len(after) >= 100, name,
                "%s, %d copies after the last edge" % (time, len(after)))
    if name in ("time_step", "pps_loss"):
        # queued copies, flushed by the queues while the time is invalid
        require(t["tx_flushed"] >= 2 * rm.NUM_PORTS, name, str(t))
    if name == "tx_reset_need_sec":
        require(t["tx_flushed"] == rm.NUM_PORTS, name, str(t))
    if name == "timebase_pps_glitch":
        require(time["tx_time_step"] == time["rx_time_invalid"] == t["tx_flushed"] == 0 and
                len(slow.sent) == len(slow.copies), name, str(time))
    if name == "du_loss_slow_clock":
        require(t["tx_flushed"] == 2 * rm.NUM_PORTS and t["late_queue"] == 0, name, str(t))
    if name == "read_far_clock_stopped":
        require(prediction.expect.reads == [(item.t, item.address, 0xDEAD_0001)
                                            for item in stream.items if item.kind == "read"],
                name, "reads %s" % prediction.expect.reads)
    if name in ("release_at_du_loss", "reclaim_against_release", "merged_releases"):
        require(len(slow.sent) == len(slow.copies) and t["out_of_order"] == 0, name, str(t))
    if name == "bad_frame_at_writer":
        require(t["tx_inverted_fcs"] == 2 * rm.NUM_PORTS and t["tx_underrun"] == rm.NUM_PORTS,
                name, str(t))
    if name == "tx_reset_window_close":
        # a window closes between the request and the flush on ports 0 to 8
        request = [item.t for item in stream.items if item.kind == "reset"][0]
        late = [c for c in slow.copies.values() if c.fate == "late_queue" and c.close_t > request]
        require(len(late) == 27 and t["tx_flushed"] == 9 and t["late_queue"] == 36, name, str(t))


def recorded_run(stream):
    """The slow run again, with every queue entry and hand-over of each port
    in order. The model keeps no record of its markers otherwise."""
    run = Run(stream, SLOW)
    run.log = []
    for port in run.ports:
        def append(copy, t, port=port, original=port.append):
            run.log.append((t, "queued", copy))
            original(copy, t)

        def hand_off(copy, t, port=port, original=port.hand_off):
            original(copy, t)
            run.log.append((t, "read", copy, port.re_free))

        def enqueue(copy, t, build=None, port=port, original=port.enqueue):
            run.log.append((t, "offered", copy, rm.QUEUE_ENTRIES - port.entries))
            original(copy, t, build)
        port.append, port.hand_off, port.enqueue = append, hand_off, enqueue
    return run.run()


def queued_behind(run, piece):
    """Markers queued behind a first piece in its own class list."""
    order = [entry[2] for entry in run.log if entry[1] == "queued" and entry[2].port == piece.port
             and entry[2].tclass == piece.tclass]
    if piece not in order:
        return []
    return [c for c in order[order.index(piece) + 1:] if c.marker and c.frame is piece.frame]


def review_split(name, stream, prediction, t):
    run = recorded_run(stream)
    require(run.counters == prediction.slow.counters, name, "the recorded run differs from the model's")
    require(prediction.store_empty, name, "store not empty at the end")
    copies = run.copies
    reads = {entry[2]: entry[3] for entry in run.log if entry[1] == "read"}
    frames = [f for f in run.frames if f.accepted]
    bad = [f for f in frames if f.status is not None]

    def frame_end(frame):
        return run.t_after(frame, frame.wire_len)

    # no copy of a bad frame leaves with a good FCS, every copy of a good one does
    for copy in copies.values():
        if copy.frame.status is not None:
            require(copy.fate != "sent" or copy.inverted, name, "copy %s of a bad frame sent with a good"
                    " FCS" % (copy.key,))
        elif name in ("split_bad_end", "first_piece_status"):
            require(copy.fate == "sent" and not copy.inverted, name, "copy %s of a good frame: %s"
                    % (copy.key, copy.fate))

    if name == "split_bad_end":
        statuses = [f.status for f in bad]
        require(len(frames) == 4 and statuses == ["rx_fcs_error", "rx_truncated"], name,
                "frame statuses %s" % statuses)
        for frame in bad:
            for p in range(rm.NUM_PORTS):
                piece = copies.get((frame.index, p, 0))
                require(piece is not None and piece.keep_share and piece.fate != "q_full"
                        and piece.t_enq < frame_end(frame), name,
                        "frame %d port %d: no first piece queued before the bad end" % (frame.index, p))
                if p < 5:
                    # in the read engine at the bad end, and sent inverted
                    require(piece.t_handoff is not None and piece.t_handoff < frame_end(frame) < reads[piece]
                            and piece.fate == "sent", name, "frame %d port %d: first piece not in the read"
                            " engine at the bad end" % (frame.index, p))
                else:
                    # still queued at the bad end, dropped at its metadata read
                    require(piece.open_t > frame.t_status and piece.fate == "tx_bad_frame", name,
                            "frame %d port %d: first piece not held queued (%s)" % (frame.index, p, piece.fate))
                markers = queued_behind(run, piece)
                last = copies.get((frame.index, p, 1))
                if frame.status == "rx_truncated":
                    require(last is None and len(markers) == 1 and markers[0].fate == "marker", name,
                            "frame %d port %d: no marker handed over behind the first piece" % (frame.index, p))
                else:
                    require(not markers and last is not None and not last.keep_share
                            and last.fate == "tx_bad_frame", name,
                            "frame %d port %d: no last piece dropped for the bad frame" % (frame.index, p))
        require(t["tx_bad_frame"] == 20 and t["tx_inverted_fcs"] == 10, name, str(t))

    if name in ("split_marker_tx_flush", "split_marker_time_step"):
        resets = [item for item in stream.items if item.kind == "reset"]
        require(len(resets) == (name == "split_marker_tx_flush"), name, "%d reset items" % len(resets))
        pieces = [c for c in copies.values() if c.keep_share]
        held = [c for c in pieces if c.fate != "sent"]
        require(len(pieces) == 3 * rm.NUM_PORTS and len(held) == 2 * rm.NUM_PORTS, name,
                "%d first pieces, %d held" % (len(pieces), len(held)))
        for piece in pieces:
            markers = queued_behind(run, piece)
            want = "tx_flushed" if piece in held else "marker"
            require(piece.fate == ("tx_flushed" if piece in held else "sent") and len(markers) == 1
                    and markers[0].fate == want, name, "port %d frame %d: piece %s, markers %s"
                    % (piece.port, piece.frame.index, piece.fate, [m.fate for m in markers]))
        for p in range(rm.NUM_PORTS):
            flushed = [c for c in copies.values() if c.port == p and c.fate == "tx_flushed"]
            classes = {c.tclass for c in flushed}
            counted = prediction.expect.counters[rm.tx_counter_addr(p, "tx_flushed")]
            # the markers are flushed but not counted
            require(counted == (len(flushed), len(flushed)) and len(flushed) == 5 and len(classes) == 2,
                    name, "port %d: tx_flushed %s for %d flushed copies in classes %s"
                    % (p, counted, len(flushed), sorted(classes)))
        time = totals(prediction, ["tx_time_step"])
        require(time["tx_time_step"] == 0 and t["tx_flushed"] == 5 * rm.NUM_PORTS, name,
                "tx_time_step %d, tx_flushed %d" % (time["tx_time_step"], t["tx_flushed"]))

    if name in ("split_build_time_step", "split_reading_time_step"):
        step = [item.t for item in stream.items if item.kind == "pps"][-1]
        frame = frames[-1]
        last_header = run.t_after(frame, frame.msg.sections[-1].header_end) + SLOW.build_ns
        require(len(frames) == 2 and frame.t < step < last_header, name, "the step is not inside the"
                " last frame's sections")
        for p in range(rm.NUM_PORTS):
            piece = copies.get((frame.index, p, 0))
            require(piece is not None and piece.keep_share and piece.t_enq < step, name,
                    "port %d: no first piece queued before the step" % p)
            if name == "split_build_time_step":
                require(piece.fate == "tx_flushed", name, "port %d: first piece not flushed by the"
                        " step (%s)" % (p, piece.fate))
            else:
                # handed over 1 us before the step at least, its last read after it
                require(piece.t_handoff is not None and piece.t_handoff + 1000 < step < reads[piece]
                        and piece.fate == "sent", name, "port %d: first piece not in the read engine"
                        " at the step (%s)" % (p, piece.fate))
            markers = queued_behind(run, piece)
            queued = [entry[0] for entry in run.log if entry[1] == "queued" and entry[2] in markers]
            require(len(markers) == 1 and queued[0] > step and markers[0].fate == "marker", name,
                    "port %d: no marker queued after the step and handed over" % p)
        time = totals(prediction, ["tx_time_step"])
        flushed = rm.NUM_PORTS if name == "split_build_time_step" else 0
        require(time["tx_time_step"] == 0 and t["tx_flushed"] == flushed, name,
                "tx_time_step %d, tx_flushed %d" % (time["tx_time_step"], t["tx_flushed"]))

    if name == "last_piece_room":
        frame = frames[-1]
        offered = {entry[2].key: entry[3] for entry in run.log if entry[1] == "offered"}
        for p, (free, _, fates, marker_count) in enumerate(ROOM_PORTS):
            pieces = [copies.get((frame.index, p, k)) for k in range(len(fates))]
            require(None not in pieces and copies.get((frame.index, p, len(fates))) is None, name,
                    "port %d: %d pieces" % (p, sum(c is not None for c in pieces)))
            first_free = offered[pieces[0].key]
            require(free is None and first_free == rm.QUEUE_ENTRIES or first_free == free, name,
                    "port %d: %d free entries at the first piece" % (p, first_free))
            markers = {id(m): m for c in pieces for m in queued_behind(run, c)}.values()
            got = tuple(c.fate for c in pieces)
            require(got == fates and len(markers) == marker_count
                    and all(m.fate == "marker" for m in markers), name,
                    "port %d: pieces %s, %d markers" % (p, got, len(markers)))
        others = [c for c in copies.values() if c.frame is not frame and c.fate != "sent"]
        require(not others and t["q_full"] == 10 and t["tx_late"] == t["late_queue"] == 0, name,
                "%d other copies dropped, %s" % (len(others), t))

    if name == "first_piece_status":
        require(len(frames) == 9 and len(bad) == 6, name, "%d frames, %d bad" % (len(frames), len(bad)))
        for frame in bad:
            for p in range(rm.NUM_PORTS):
                piece = copies.get((frame.index, p, 0))
                require(piece is not None and piece.keep_share, name,
                        "frame %d port %d: no split" % (frame.index, p))
                # read whole at least 1 us before its frame ends: the engine
                # takes a word every 3 dp cycles from the hand-over and keeps
                # up with the writer, and 40 cycles are added for the last read
                data_end = max(offset + length for offset, length in piece.runs)
                cycle = 1000 / 90
                read = max((piece.t_handoff or math.inf) + 3 * piece.read_words * cycle,
                           run.t_after(frame, data_end) + SLOW.build_ns) + 40 * cycle
                require(read + 1000 < frame_end(frame), name, "frame %d port %d: first piece not read"
                        " while its frame arrives" % (frame.index, p))
                require(piece.fate == "sent" and piece.inverted, name,
                        "frame %d port %d: first piece %s" % (frame.index, p, piece.fate))
                later = copies.get((frame.index, p, 1))
                markers = queued_behind(run, piece)
                if p < 5:
                    require(later is None and len(markers) == 1, name,
                            "frame %d port %d: no marker behind the first piece" % (frame.index, p))
                else:
                    require(later is not None and later.fate == "tx_bad_frame" and not markers, name,
                            "frame %d port %d: no last piece dropped" % (frame.index, p))
        require(t["tx_inverted_fcs"] == 6 * rm.NUM_PORTS and t["tx_bad_frame"] == 6 * 5, name, str(t))

    if name == "read_ahead_1522":
        copied = sorted({copy.frame.index for copy in copies.values()})
        before = sum(f.store_words for f in frames if f.index < copied[0])
        words = sum(f.store_words for f in frames)
        require(len(frames) == 104 and {f.wire_len for f in frames} == {1522} and len(copied) == 40
                and before < rm.BANK_WORDS_TOTAL - 2 * rm.MAX_FRAME_WORDS
                and words > rm.BANK_WORDS_TOTAL + 2 * rm.MAX_FRAME_WORDS, name,
                "%d frames of %s bytes, %d copied from word %d to %d" % (
                    len(frames), sorted({f.wire_len for f in frames}), len(copied), before, words))
        for copy in copies.values():
            require(copy.whole and copy.fate == "sent" and not copy.inverted, name,
                    "copy %s: %s" % (copy.key, copy.fate))
            # handed over while the frame's last 1,000 bytes are still to come
            require(copy.t_handoff < run.t_after(copy.frame, copy.frame.wire_len - 1000), name,
                    "copy %s handed over after most of its frame arrived" % (copy.key,))
        require(len(copies) == 40 * rm.NUM_PORTS, name, "%d copies" % len(copies))


def review_handover(name, stream, prediction):
    loss = [item.t for item in stream.items if item.kind == "du_loss"]
    require(len(loss) == 1, name, "%d DU losses" % len(loss))
    for run, timing in ((prediction.fast, FAST), (prediction.slow, SLOW)):
        flush = loss[0] + DU_LOSS_DETECT_NS + timing.build_ns
        starts = [c.t_start for c in run.sent]
        require(all(abs(start - flush) > 1500 for start in starts), name,
                "a copy starts within 1.5 us of the flush in the %s run" % timing.name)
        for p in range(rm.NUM_PORTS):
            held = [c for c in run.copies.values() if c.port == p and c.frame.t < loss[0]]
            # copies on the wire, in the port FIFO and still queued at the flush
            fifo = [c for c in held if c.fate == "tx_flushed" and c.t_handoff is not None]
            queued = [c for c in held if c.fate == "tx_flushed" and c.t_handoff is None]
            sent = [c for c in held if c.fate == "sent"]
            require(len(held) == 24 and len(fifo) >= 2 and len(queued) >= 4 and len(sent) >= 4
                    and max(len(c.runs) for c in fifo + queued) >= 3, name,
                    "port %d in the %s run: %d sent, %d in the FIFO, %d queued" % (
                        p, timing.name, len(sent), len(fifo), len(queued)))
        later = [c for c in run.copies.values() if c.frame.t > loss[0]]
        require(len(later) == 4 * rm.NUM_PORTS and all(c.fate == "sent" and not c.inverted
                                                       for c in later), name,
                "copies after the return: %s" % sorted({c.fate for c in later}))


def review_build(name, stream, prediction, t):
    if name == "split_handover_du_loss":
        review_handover(name, stream, prediction)
        return
    run = recorded_run(stream)
    require(run.counters == prediction.slow.counters, name, "the recorded run differs from the model's")
    require(prediction.store_empty, name, "store not empty at the end")
    counters = prediction.expect.counters
    event = [item.t for item in stream.items if item.kind in ("reset", "du_loss")]
    require(len(event) == 1, name, "%d resets or DU losses" % len(event))
    event = event[0]
    met = [f for f in run.frames if f.t < event < run.t_after(f, f.wire_len)]
    require(len(met) == 1 and met[0].accepted and met[0].msg.eaxc == 0x1002, name,
            "the event does not fall inside the coded message")
    frame = met[0]
    loss = name == "split_build_du_loss"
    table = SHORT_PORTS if name == "short_build_tx_reset" else BUILD_PORTS

    def flushed(p):
        return counters[rm.tx_counter_addr(p, "tx_flushed")][0]

    for p, (_, fate) in enumerate(table):
        build = frame.builds.get(p)
        first = run.copies.get((frame.index, p, 0))
        markers = queued_behind(run, first) if first is not None else []
        # the uplink copies of class 1 are flushed with the rest
        uplink = [c for c in run.copies.values() if c.port == p and c.tclass == 1]
        require(len(uplink) == 2 and all(c.fate == "tx_flushed" for c in uplink), name,
                "port %d: uplink copies %s" % (p, [c.fate for c in uplink]))
        if fate in ("whole", "piece", "empty") and name == "short_build_tx_reset":
            require(build is not None and build.flushed and first is None, name,
                    "port %d: copy not met by the reset in build" % p)
            want = 0 if fate == "empty" else 1
            require(build.flushed_pieces == want, name, "port %d: %d flushed in build"
                    % (p, build.flushed_pieces))
            empty = counters[rm.tx_counter_addr(p, "msg_empty")][0]
            require(empty == (fate == "empty") and flushed(p) == 2 + want, name,
                    "port %d: msg_empty %d, tx_flushed %d" % (p, empty, flushed(p)))
            continue
        if fate in ("whole", "whole by configuration"):
            require(first is not None and first.whole and first.t_enq < event
                    and first.fate == "tx_flushed" and flushed(p) == 3, name,
                    "port %d: whole copy not queued and flushed" % p)
            continue
        require(build is not None and first is not None and first.keep_share, name,
                "port %d: no first piece" % p)
        if fate == "first piece dropped":
            require(first.fate == "q_full" and not build.split_queued and not markers, name,
                    "port %d: first piece %s" % (p, first.fate))
        else:
            require(first.t_enq < event and first.fate == "tx_flushed", name,
                    "port %d: first piece not queued before the flush (%s)" % (p, first.fate))
        if loss:
            # queued pieces are flushed, and so is an open piece holding a passing section
            queued = [c for c in run.copies.values() if c.frame is frame and c.port == p
                      and c.fate == "tx_flushed"]
            open_piece = fate in ("later piece", "first piece dropped")
            base = 2 + 61 if fate == "first piece dropped" else 2
            require(not markers and flushed(p) == base + len(queued) + open_piece, name,
                    "port %d: tx_flushed %d, %d pieces queued" % (p, flushed(p), len(queued)))
        else:
            later = {"empty remainder": 0, "later piece": 1, "two later pieces": 2,
                     "first piece dropped": 1}[fate]
            marker = fate != "first piece dropped"
            require(build.flushed and build.flushed_pieces == later and len(markers) == marker
                    and all(m.fate == "marker" for m in markers), name,
                    "port %d: %d later pieces flushed, markers %s" % (
                        p, build.flushed_pieces, [m.fate for m in markers]))

    if name == "short_build_tx_reset":
        # the runs of sections 0 and 10 close before the reset, those of 65 and 75 after it
        sections = frame.msg.sections
        before = run.t_after(frame, sections[11].header_end) + SLOW.build_ns
        after = run.t_after(frame, sections[66].header_end)
        require(before + 500 < event < after - 1000, name, "the reset is not between the runs")
    if loss:
        # pieces of each message after the loss, a marker returning the share
        # of the empty remainders
        pieces = {"empty remainder": 1, "later piece": 2, "two later pieces": 3,
                  "first piece dropped": 2, "whole": 1}
        later = [c for c in run.copies.values() if c.frame.t > event]
        require(frame.aborted and len(later) == 2 * sum(pieces[fate] for _, fate in table) and all(
            c.fate == "sent" and not c.inverted for c in later), name,
            "%d copies after the loss, %s" % (len(later), sorted({c.fate for c in later})))
    else:
        require(len(prediction.slow.sent) == 2 * rm.NUM_PORTS, name,
                "%d copies sent" % len(prediction.slow.sent))


def review_du_loss(name, stream, prediction):
    require(prediction.store_empty, name, "store not empty at the end")
    losses = [item.t for item in stream.items if item.kind == "du_loss"]
    counters = prediction.expect.counters

    def port_count(p, counter):
        return counters[rm.tx_counter_addr(p, counter)][0]

    if name == "du_loss_handover_sweep":
        review_handover_sweep(name, stream, prediction)
        return

    if name == "du_loss_waiting_copy":
        require(len(losses) == len(WAITING_LOSS_NS), name, "%d DU losses" % len(losses))
        for run in (prediction.fast, prediction.slow):
            guard = run.guard_sim
            for p in range(rm.NUM_PORTS):
                copies = sorted((c for c in run.copies.values() if c.port == p), key=lambda c: c.frame.t)
                require(len(copies) == len(losses) + 1 and copies[-1].fate == "sent", name,
                        "port %d: %d copies, the last one %s" % (p, len(copies), copies[-1].fate))
                for copy, loss, after_open in zip(copies, losses, WAITING_LOSS_NS):
                    # in the port FIFO when the loss is declared, and held by the guard past it
                    require(abs(loss - copy.open_t - after_open) < 1.0 and copy.t_handoff is not None
                            and copy.t_handoff <= loss and copy.fate == "tx_flushed"
                            and copy.open_t + guard > loss + DU_LOSS_LATEST_NS + 1000.0, name,
                            "port %d, loss at %.1f ns: copy opening at %.1f ns, handed over at %s, %s"
                            % (p, loss, copy.open_t, copy.t_handoff, copy.fate))
                require(port_count(p, "tx_flushed") == len(losses) and port_count(p, "tx_frames") == 1,
                        name, "port %d: tx_flushed %d" % (p, port_count(p, "tx_flushed")))
        return

    require(len(losses) == 1, name, "%d DU losses" % len(losses))
    loss = losses[0]
    cfg = rm.Config()
    for addr, data in stream.regs:
        rm.apply_write(cfg, addr, data)
    widest = max(pc.win_open[c] for pc in cfg.ports for c in range(rm.NUM_CLASSES))
    require(cfg.horizon_units + widest <= FULL_LIMIT_UNITS, name, "HORIZON + WIN_OPEN is %d units"
            % (cfg.horizon_units + widest))
    frames = [item for item in stream.items if item.kind == "frame"]
    byte_ns = 8.0 / (1.0 + stream.du_ppm * 1e-6)
    last_end = frames[-1].t + (8 + len(frames[-1].data)) * byte_ns
    require(last_end + RX_END_CYCLES * byte_ns < loss, name, "the clock stops inside a frame")
    for run in (prediction.fast, prediction.slow):
        for p in range(rm.NUM_PORTS):
            held = [c for c in run.copies.values() if c.port == p]
            pieces = [c for c in held if not c.whole]
            entries = sum(c.entries for c in held)
            # every window still closed when the read after the flush has ended
            require(all(c.t_enq < loss and c.fate == "tx_flushed" and c.t_handoff is None
                        and c.open_t > loss + FULL_EMPTY_AFTER_NS + 5000.0 for c in held)
                    and 790 <= entries <= 1020 and run.ports[p].peak_entries == entries, name,
                    "port %d in the %s run: %d entries, fates %s" % (
                        p, run.timing.name, entries, sorted({c.fate for c in held})))
            if name == "du_loss_full_queues":
                require(not pieces and 790 <= len(held) <= 900, name, "port %d: %d copies" % (p, len(held)))
            else:
                whole = len(held) - len(pieces)
                require(28 <= len(pieces) <= 32 and min(len(c.runs) for c in pieces) >= 20
                        and 200 <= whole <= 300, name, "port %d: %d pieces of %s extents, %d whole" % (
                            p, len(pieces), sorted({len(c.runs) for c in pieces}), whole))
            require(port_count(p, "tx_flushed") == len(held), name, "port %d: tx_flushed %d"
                    % (p, port_count(p, "tx_flushed")))
    # STORE_EMPTY clear before the loss and set 32.6 us after the clock stopped
    reads = prediction.expect.bit_reads
    empty = 1 << rm.STAT_STORE_EMPTY
    require([(t - loss, value) for t, _, _, value in reads] ==
            [(-FULL_CLEAR_BEFORE_NS, 0), (FULL_EMPTY_AFTER_NS, empty)], name, "STATUS reads %s" % reads)


def review_du_reset(name, stream, prediction):
    require(prediction.store_empty, name, "store not empty at the end")
    resets = [item for item in stream.items if item.kind == "reset"]
    require(len(resets) == len(BEHIND_RESET_US) and all(item.domain == "du" for item in resets), name,
            "resets %s" % [(item.domain, item.t) for item in resets])
    resets = [item.t for item in resets]
    byte_ns = 8.0 / (1.0 + stream.du_ppm * 1e-6)
    frames = [item for item in stream.items if item.kind == "frame"]
    inside = [any(f.t < t < f.t + (8 + len(f.data)) * byte_ns for f in frames) for t in resets]
    require(inside == [False, True], name, "resets inside a frame: %s" % inside)

    # the held frames of each round, and the two frames after its reset
    starts = [f.t for f in frames]
    rounds = []
    for t_reset in resets:
        after = [t for t in starts if t > t_reset][:2]
        first = rounds[-1][2][-1] if rounds else -math.inf
        rounds.append((t_reset, {t for t in starts if first < t < t_reset}, after))

    for run in (prediction.fast, prediction.slow):
        flush = run.timing.build_ns
        for t_reset, held_frames, after in rounds:
            where = "reset at %.1f ns, %s run" % (t_reset, run.timing.name)
            points, piece_ports = [], 0
            for p in range(rm.NUM_PORTS):
                held = [c for c in run.copies.values() if c.port == p and c.frame.t in held_frames]
                sent = [c for c in held if c.fate == "sent"]
                require(len(sent) == 1 and sent[0].whole and len(sent[0].data) >= 1400
                        and not sent[0].inverted and sent[0].t_start < t_reset
                        and sent[0].t_start + sent[0].dur > t_reset + flush + 500.0, name,
                        "port %d, %s: copies sent %s" % (p, where, [(len(c.data), c.t_start) for c in sent]))
                require(all(c.fate == "tx_flushed" for c in held if c is not sent[0]), name,
                        "port %d, %s: fates %s" % (p, where, sorted(c.fate for c in held)))

                # complete, their windows open, handed over behind the one on the wire
                waiting = [c for c in held if c.fate == "tx_flushed" and c.t_handoff is not None
                           and c.t_handoff <= t_reset]
                require(any(c.whole for c in waiting) and all(
                    c.open_t + run.guard_sim <= t_reset and run.t_after(c.frame, c.frame.wire_len) < t_reset
                    for c in waiting), name, "port %d, %s: %d copies waiting" % (p, where, len(waiting)))
                points.append(t_reset - sent[0].t_start)
                piece_ports += any(not c.whole for c in waiting)

            points.sort()
            require(points[-1] - points[0] >= 3000.0 and min(b - a for a, b in zip(points, points[1:])) >= 300.0,
                    name, "%s: the reset meets the long copies at %s ns" % (where, [round(x) for x in points]))
            require(piece_ports >= 3, name, "%s: a piece waits on %d ports" % (where, piece_ports))
            later = [c for c in run.copies.values() if c.frame.t in after]
            require(len(later) == 3 * rm.NUM_PORTS and all(c.fate == "sent" and not c.inverted for c in later),
                    name, "%s: copies after it %s" % (where, sorted(c.fate for c in later)))

    counters = prediction.expect.counters
    for p in range(rm.NUM_PORTS):
        fates = [c.fate for c in prediction.slow.copies.values() if c.port == p]
        expected = {"tx_frames": fates.count("sent"), "tx_flushed": fates.count("tx_flushed")}
        for counter in ("tx_late", "late_queue", "tx_bad_frame", "q_full", "tx_time_step",
                        "tx_inverted_fcs", "tx_underrun"):
            expected[counter] = 0
        found = {counter: counters[rm.tx_counter_addr(p, counter)] for counter in expected}
        require(all(found[counter] == (value, value) for counter, value in expected.items()), name,
                "port %d: counters %s, expected %s" % (p, found, expected))


# The declared loss must fall in every 100 ns after the start of some whole
# copy's hand-over up to 500 ns, and of some piece's up to 900 ns
HANDOFF_BIN_NS = 100.0
HANDOFF_WHOLE_NS = 500.0
HANDOFF_PIECE_NS = 900.0


def review_handover_sweep(name, stream, prediction):
    losses = [item.t for item in stream.items if item.kind == "du_loss"]
    require(len(losses) == len(HANDOFF_LEADS_NS), name, "%d DU losses" % len(losses))
    made = {sum(HANDOFF_COPIES[kind] for kind in chain) for chain in HANDOFF_CHAINS}
    require(len(made) == 1, name, "the chains make %s copies" % sorted(made))
    made = made.pop()

    def rounds(run, p):
        chains = defaultdict(list)
        for copy in run.copies.values():
            if copy.port == p:
                chains[sum(loss < copy.frame.t for loss in losses)].append(copy)
        return [sorted(chains[number], key=lambda c: c.key) for number in range(len(losses) + 1)]

    # Every copy of a round is queued before its loss and flushed, and the
    # last round leaves whole
    for run in (prediction.fast, prediction.slow):
        for p in range(rm.NUM_PORTS):
            chains = rounds(run, p)
            for number, (chain, loss) in enumerate(zip(chains, losses)):
                require(len(chain) == made and all(c.t_enq < loss and c.fate == "tx_flushed"
                                                   for c in chain), name,
                        "port %d, loss %d in the %s run: %d copies, fates %s" % (
                            p, number + 1, run.timing.name, len(chain), sorted({c.fate for c in chain})))
            last = chains[-1]
            require(len(last) == made and all(c.fate == "sent" and not c.inverted for c in last), name,
                    "port %d in the %s run: last round %s" % (p, run.timing.name,
                                                              sorted({c.fate for c in last})))

    # A copy lost from the count shows as tx_flushed one low
    counters = prediction.expect.counters
    fates = ("tx_frames", "tx_late", "tx_bad_frame", "tx_time_step", "q_full", "tx_flushed",
             "late_queue")
    for p in range(rm.NUM_PORTS):
        count = {fate: counters[rm.tx_counter_addr(p, fate)][0] for fate in fates}
        require(count["tx_flushed"] == made * len(losses) and count["tx_frames"] == made
                and sum(count.values()) == made * (len(losses) + 1), name, "port %d: %s" % (p, count))
    print("%s: each of %d losses meets %d copies on every port, tx_flushed %d a port"
          % (name, len(losses), made, made * len(losses)))

    # Where the declared loss falls in each port's chain of hand-overs, from
    # the same traffic without the losses. The declaration is taken 2 us
    # after the clock stops, and the RTL's lies from 1.5 us to 2.1 us after.
    calm = Stream(regs=stream.regs, du_ppm=stream.du_ppm, ref_ppm=stream.ref_ppm,
                  second_cycles=stream.second_cycles,
                  items=[item for item in stream.items if item.kind != "du_loss"])
    for timing in (FAST, SLOW):
        run = Run(calm, timing).run()
        ahead = 0
        offsets = {"whole copy": [], "piece": []}
        spread = []
        for p in range(rm.NUM_PORTS):
            for chain, loss in zip(rounds(run, p), losses):
                declared = loss + DU_LOSS_DETECT_NS
                spread += [c.t_handoff - declared for c in chain]
                begun = [c for c in chain if c.t_handoff <= declared]
                if not begun:
                    ahead += 1
                    continue
                copy = max(begun, key=lambda c: c.t_handoff)
                offsets["whole copy" if copy.whole else "piece"].append(declared - copy.t_handoff)
        print("%s, %s run: hand-overs from %.2f us to %.2f us after the declared loss, which"
              " comes" % (name, timing.name, min(spread) / 1000, max(spread) / 1000))
        print("  %-38s %3d" % ("before the port's first hand-over", ahead))
        for kind, values in offsets.items():
            bins = defaultdict(int)
            for value in values:
                bins[int(value // HANDOFF_BIN_NS)] += 1
            print("  %-38s %3d, %4.0f to %4.0f ns, by 100 ns: %s" % (
                "after a %s's hand-over began" % kind, len(values), min(values), max(values),
                " ".join(str(bins[b]) for b in range(max(bins) + 1))))
        require(ahead > 0, name, "every port had begun its hand-overs when the loss was declared")
        for kind, span in (("whole copy", HANDOFF_WHOLE_NS), ("piece", HANDOFF_PIECE_NS)):
            empty = [b for b in range(int(span // HANDOFF_BIN_NS))
                     if not any(b * HANDOFF_BIN_NS <= value < (b + 1) * HANDOFF_BIN_NS
                                for value in offsets[kind])]
            require(not empty, name, "no %s hand-over %s ns before the declared loss in the %s run"
                    % (kind, ", ".join("%d" % (b * HANDOFF_BIN_NS) for b in empty), timing.name))


def review_ingress_toggle(name, prediction):
    # The fates follow from the stream alone, with the gate taken to change
    # at each write.
    stream = prediction.slow.stream
    byte_ns = 8.0 / (1.0 + stream.du_ppm * 1e-6)
    writes = [(item.t, bool(item.value >> rm.CTRL_INGRESS_EN & 1))
              for item in stream.items if item.kind == "write"]
    frames = [item for item in stream.items if item.kind in ("frame", "rxerr")]
    closed, cut, inside = set(), set(), 0
    for index, frame in enumerate(frames):
        end = frame.t + (8 + len(frame.data)) * byte_ns
        before = [enable for t, enable in writes if t < frame.t]
        if before and not before[-1]:
            closed.add(index)
        during = [enable for t, enable in writes if frame.t < t < end]
        if during:
            inside += 1
            if not during[-1] and index not in closed:
                cut.add(index)
    require(len(writes) == 4 and inside == 1 and len(cut) == 1, name,
            "%d writes, %d inside a frame" % (len(writes), inside))
    require(len(closed) >= 10, name, "only %d frames while ingress is closed" % len(closed))

    rx = totals(prediction, ["rx_frames", "rx_closed", "rx_cplane", "rx_uplane"])
    require(rx["rx_closed"] == len(closed) + len(cut), name, "rx_closed %d, %d frames closed and %d cut"
            % (rx["rx_closed"], len(closed), len(cut)))
    require(rx["rx_frames"] == len(frames) == rx["rx_closed"] + rx["rx_cplane"] + rx["rx_uplane"],
            name, str(rx))

    for (index, port, _), copy in prediction.slow.copies.items():
        require(index not in closed, name, "a copy of frame %d, dropped at the gate" % index)
        if index in cut:
            # a first piece is sent whatever its status, a later one waits for it
            sent = copy.whole or copy.first_piece
            expected = "sent" if sent else "tx_bad_frame"
            require(copy.fate == expected and copy.inverted == sent, name,
                    "copy of the cut frame on port %d: %s" % (port, copy.fate))
        else:
            require(copy.fate == "sent" and not copy.inverted, name,
                    "copy of frame %d on port %d: %s" % (index, port, copy.fate))
    reopened = [index for index in range(len(frames)) if frames[index].t > writes[-1][0]]
    require(any(key[0] in reopened for key in prediction.slow.copies), name,
            "no copies after ingress reopens")


def review_port_writes(name, stream, prediction, t):
    slow = prediction.slow
    writes = [item for item in stream.items if item.kind == "write"]
    require(len(slow.sent) == len(slow.copies) and t["tx_late"] == t["late_queue"] == 0, name,
            "copies dropped: %s" % t)
    if name == "enable_clear_queued":
        # every copy queued before the writes leaves, and no later one reaches the three ports
        require(len(writes) == len(DISABLED_PORTS), name, "%d writes" % len(writes))
        t_write = writes[0].t
        before = [c for c in slow.copies.values() if c.frame.t < t_write]
        require(len(before) == 6 * rm.NUM_PORTS, name, "%d copies queued before the writes" % len(before))
        require(all(c.open_t > writes[-1].t + 2000 for c in before), name,
                "a window opens before the last write has been committed")
        after = [c for c in slow.copies.values() if c.frame.t > writes[-1].t]
        require(after and not any(c.port in DISABLED_PORTS for c in after), name,
                "later messages on ports %s" % sorted({c.port for c in after}))
    if name == "address_write_header":
        # one copy at port 5 within 400 ns to 600 ns of each write's last data bit
        starts = sorted(c.t_start for c in slow.sent if c.port == ADDRESS_PORT)
        for item in writes:
            bit = item.t - SPI_LAST_BIT_NS
            near = [s for s in starts if -600.5 <= s - bit <= 400.5]
            require(len(near) == 1, name, "write at %.1f ns near %d copies" % (item.t, len(near)))
        require(len(writes) == len(ADDRESS_REGISTERS) * len(ADDRESS_OFFSETS_NS), name,
                "%d writes" % len(writes))
        unsettled = [c for c in prediction.expect.copies if "x" in c.pattern[:40]]
        require(len(unsettled) == len(writes) and all(c.port == ADDRESS_PORT for c in unsettled),
                name, "%d copies with an unsettled field" % len(unsettled))


def describe(name, stream, prediction, t):
    frames = sum(1 for item in stream.items if item.kind in ("frame", "rxerr"))
    span = stream.end_time / 1000
    return "%-24s %5d frames %8.1f us  %6d copies  late %d/%d  bad %d  inverted %d  q_full %d" % (
        name, frames, span, len(prediction.expect.copies), t["tx_late"], t["late_queue"],
        t["tx_bad_frame"], t["tx_inverted_fcs"], t["q_full"])


# =============================================================================
# Main
# =============================================================================

def generate(name, function, seed, out_dir):
    stream, description = function(seed)
    header = ["Generated by tools/gen_streams.py (seed %d). Do not edit by hand." % seed,
              "%s: %s" % (name, description)]
    stream_path = os.path.join(out_dir, name + ".stream")
    expect_path = os.path.join(out_dir, name + ".expect")
    write_stream(stream, stream_path, header)
    stream = read_stream(stream_path)
    if name in RESUME_STREAMS or name in RESUME_PAIR_STREAMS:
        expect, predictions = predict_resume(name, stream)
        t = review_resume(name, stream, predictions)
        write_expect(expect, expect_path, header + ["Copies of the frames near the reopening of"
                                                    " ingress are marginal."])
        return describe(name, stream, predictions[0], t), [stream_path, expect_path]
    prediction = run_model(stream)
    t = review(name, stream, prediction)
    if name == "power_on":
        prediction.expect.registers += power_on_registers()
    write_expect(prediction.expect, expect_path, header)
    return describe(name, stream, prediction, t), [stream_path, expect_path]


def main():
    parser = argparse.ArgumentParser(description="Write the test streams and their expect files.")
    parser.add_argument("names", nargs="*", help="streams to write (default: every CI stream)")
    parser.add_argument("--full", action="store_true", help="write the full-size streams instead")
    parser.add_argument("--out", help="output folder (default tests/cases, or build/cases for the"
                        " full-size streams too large to commit)")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    ci_table = {**CI_STREAMS, **DIRECTED_STREAMS, **PIN_STREAMS, **RESUME_STREAMS, **SWEEP_STREAMS,
                **LATE_DIRECTED_STREAMS, **SPLIT_STREAMS, **BUILD_STREAMS, **RESUME_PAIR_STREAMS,
                **PIECE_LENGTH_STREAMS, **POWER_ON_STREAMS}
    ci_table.update(PORT_WRITE_STREAMS)
    full_table = {**FULL_STREAMS, **FULL_SECOND_STREAMS}
    ci_table.update(DU_LOSS_STREAMS)
    ci_table.update(DU_RESET_STREAMS)
    table = full_table if args.full else ci_table
    names = args.names or list(table)
    for name in names:
        if name not in ci_table and name not in full_table and name not in OPEN_STREAMS:
            raise SystemExit("gen_streams: unknown stream %s" % name)
    every = list(CI_STREAMS) + list(FULL_STREAMS) + list(DIRECTED_STREAMS) + list(OPEN_STREAMS) + \
        list(RESUME_STREAMS) + list(SWEEP_STREAMS) + list(LATE_DIRECTED_STREAMS) + list(SPLIT_STREAMS) + \
        list(BUILD_STREAMS)
    seed_index = {name: index for index, name in enumerate(every)}
    # The pin streams and their full-second versions were first written with
    # seeds that follow the older directed streams, and keep them; a seed shared
    # with another stream is harmless.
    first_pin = seed_index["selective_long_message"]
    seed_index.update({name: first_pin + index for index, name in enumerate(PIN_STREAMS)})
    first_full_second = first_pin + len(PIN_STREAMS) + 1
    seed_index.update({name: first_full_second + index
                       for index, name in enumerate(FULL_SECOND_STREAMS)})
    seed_index.update({name: 300 + index for index, name in enumerate(DU_LOSS_STREAMS)})
    seed_index["du_resume_gap_kept"] = seed_index["du_resume_gap"]
    seed_index.update({name: 200 + index for index, name in enumerate(PIECE_LENGTH_STREAMS)})
    seed_index.update({name: 210 + index for index, name in enumerate(PORT_WRITE_STREAMS)})
    seed_index.update({name: 210 + index for index, name in enumerate(POWER_ON_STREAMS)})
    seed_index.update({name: 320 + index for index, name in enumerate(DU_RESET_STREAMS)})
    cases = os.path.join(ROOT, "tests/cases")
    for name in names:
        function = ci_table.get(name) or OPEN_STREAMS.get(name) or full_table[name]
        committed = name in ci_table or name in COMMITTED_FULL
        out_dir = args.out or (cases if committed else os.path.join(ROOT, "build/cases"))
        os.makedirs(out_dir, exist_ok=True)
        line, paths = generate(name, function, args.seed + seed_index[name], out_dir)
        print(line)
        if out_dir == cases:
            for path in paths:
                require(os.path.getsize(path) <= SIZE_LIMIT, name, "%s is over 2 MB" % path)


if __name__ == "__main__":
    main()
