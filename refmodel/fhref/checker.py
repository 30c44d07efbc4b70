# =============================================================================
# checker.py : capture against prediction
# =============================================================================
"""Comparison of a testbench capture with the model's prediction."""

import math
from bisect import bisect_left
from collections import defaultdict
from dataclasses import dataclass, field

from . import regmap as rm
from .frames import copy_class, copy_fields, fcs_state
from .model import ADDRESS_FIELDS, ADDRESS_MARGIN_NS, ADDRESS_MASKS, address_fields, address_registers

TIME_TOLERANCE_NS = 50.0
LOOKAHEAD = 32                     # copies searched to tell a missing copy from an extra one
FIELD_NAMES = {rm.PR_DA_HI: "DA_HI", rm.PR_DA_LO: "DA_LO", rm.PR_SA_HI: "SA_HI",
               rm.PR_SA_LO: "SA_LO", rm.PR_VLAN: "VLAN"}


@dataclass
class CheckResult:
    passed: int = 0
    failed: int = 0
    messages: list = field(default_factory=list)

    @property
    def ok(self):
        return self.failed == 0 and self.passed > 0

    def fail(self, text):
        self.failed += 1
        self.messages.append("FAIL " + text)

    def ok_check(self):
        self.passed += 1

    def summary(self):
        return "%d passed, %d failed" % (self.passed, self.failed)


def _guard_ns(stream):
    cfg = rm.Config()
    for addr, data in stream.regs:
        rm.apply_write(cfg, addr, data)
    return cfg.guard_ns


def _sequence_breaks(capture, tx_resets=()):
    """Captured copies whose sequence ID does not continue its run.

    A tx reset restarts every run at 0, so the runs are counted apart on
    either side of each tx reset item.
    """
    runs = defaultdict(int)
    broken = {}
    for number, (port, t, data) in sorted(enumerate(capture.copies), key=lambda e: (e[1][0], e[1][1])):
        if copy_class(data) is None:
            continue
        eaxc, plane, seq, _ = copy_fields(data)
        key = (port, eaxc, plane, bisect_left(tx_resets, t))
        if seq != runs[key]:
            broken[number] = "sequence ID %d where %d was due (eAxC %04x, plane %s)" % (
                seq, runs[key], eaxc, "C" if plane else "U")
        runs[key] = (seq + 1) & 0xFF
    return broken


def check(stream, expect, capture):
    """Check a capture against an expect file for its stream. Returns a CheckResult."""
    result = CheckResult()
    rate = 1.0 + stream.ref_ppm * 1e-6
    guard = _guard_ns(stream) / rate
    byte_ns = 8.0 / rate
    tx_resets = sorted(item.t for item in stream.items if item.kind == "reset" and item.domain == "tx")
    broken = _sequence_breaks(capture, tx_resets)

    expected = defaultdict(list)
    for c in expect.copies:
        expected[(c.port, c.tclass)].append(c)
    captured = defaultdict(list)
    for number, (port, t, data) in enumerate(capture.copies):
        tclass = copy_class(data)
        if tclass is None or len(data) < 64:
            result.fail("port %d: copy at %.1f ns is not a message of the subset (%d bytes)"
                        % (port, t, len(data)))
            continue
        captured[(port, tclass)].append((t, data, number))
    for key in captured:
        captured[key].sort()

    for key in sorted(set(expected) | set(captured)):
        port, tclass = key
        exp, cap = expected[key], captured[key]
        where = "port %d class %d" % key
        i = j = 0
        while i < len(exp) or j < len(cap):
            e = exp[i] if i < len(exp) else None
            c = cap[j] if j < len(cap) else None
            mask = copy_fields(c[1])[3] if c else None
            if e and c and e.matches(c[1], mask):
                _check_copy(result, where, e, c, guard, byte_ns, broken)
                i += 1
                j += 1
            elif e and e.marginal:
                result.ok_check()
                result.messages.append("note %s: marginal copy %d absent" % (where, i))
                i += 1
            elif e and c:
                same_shape = e.length_fits(c[1]) and \
                    len(e.mismatches(c[1], mask)) * 10 < len(c[1])
                later_e = any(x.matches(c[1], mask) for x in exp[i + 1:i + 1 + LOOKAHEAD])
                later_c = any(e.matches(y[1], copy_fields(y[1])[3]) for y in cap[j + 1:j + 1 + LOOKAHEAD])
                if same_shape:
                    later_e = later_c = False
                if later_e and not later_c:
                    result.fail("%s: predicted copy %d missing (window %.1f to %.1f ns)"
                                % (where, i, e.open_ns, e.close_ns))
                    i += 1
                elif later_c and not later_e:
                    result.fail("%s: extra copy at %.1f ns" % (where, c[0]))
                    j += 1
                else:
                    bad = e.mismatches(c[1], mask)
                    if not e.length_fits(c[1]):
                        detail = "length %d, predicted %s" % (len(c[1]), e.length_text())
                    else:
                        detail = "bytes differ at offsets %s" % ",".join(str(b) for b in bad[:8])
                    result.fail("%s: copy %d at %.1f ns: %s" % (where, i, c[0], detail))
                    i += 1
                    j += 1
            elif e:
                result.fail("%s: predicted copy %d missing (window %.1f to %.1f ns)"
                            % (where, i, e.open_ns, e.close_ns))
                i += 1
            else:
                result.fail("%s: extra copy at %.1f ns" % (where, c[0]))
                j += 1

    _check_addresses(result, stream, capture)

    for addr in sorted(expect.counters):
        lo, hi = expect.counters[addr]
        name = rm.counter_name(addr)
        if addr not in capture.reads:
            result.fail("counter %s (%04x) not read back" % (name, addr))
        elif not lo <= capture.reads[addr] <= hi:
            want = str(lo) if lo == hi else "%d to %d" % (lo, hi)
            result.fail("counter %s (%04x) reads %d, predicted %s" % (name, addr, capture.reads[addr], want))
        else:
            result.ok_check()
    # A marginal copy may be present or absent, so where tx_frames is a range
    # the copies on the wire must still match the count exactly
    for port in range(rm.NUM_PORTS):
        addr = rm.tx_counter_addr(port, "tx_frames")
        if addr not in expect.counters or expect.counters[addr][0] == expect.counters[addr][1]:
            continue
        sent = sum(1 for copy in capture.copies if copy[0] == port)
        if addr not in capture.reads:
            continue
        if capture.reads[addr] != sent:
            result.fail("counter %s (%04x) reads %d, %d copies captured"
                        % (rm.counter_name(addr), addr, capture.reads[addr], sent))
        else:
            result.ok_check()
    for addrs, lo, hi in expect.sums:
        names = "+".join(rm.counter_name(addr) for addr in addrs)
        missing = [addr for addr in addrs if addr not in capture.reads]
        if missing:
            result.fail("counter sum %s: %s not read back"
                        % (names, ", ".join("%04x" % addr for addr in missing)))
            continue
        total = sum(capture.reads[addr] for addr in addrs)
        if not lo <= total <= hi:
            want = str(lo) if lo == hi else "%d to %d" % (lo, hi)
            result.fail("counter sum %s reads %d, predicted %s" % (names, total, want))
        else:
            result.ok_check()
    for addr, mask, value in expect.registers:
        if addr not in capture.reads:
            result.fail("register %04x not read back" % addr)
        elif capture.reads[addr] & mask != value:
            result.fail("register %04x reads %08x, predicted %08x under mask %08x"
                        % (addr, capture.reads[addr], value, mask))
        else:
            result.ok_check()
    for t, addr, value in expect.reads:
        seen = [v for (tc, a, v) in capture.timed_reads if a == addr and abs(tc - t) < 0.5]
        if not seen:
            result.fail("read of %04x at %.1f ns not captured" % (addr, t))
        elif seen[0] != value:
            result.fail("read of %04x at %.1f ns returned %08x, predicted %08x"
                        % (addr, t, seen[0], value))
        else:
            result.ok_check()
    for t, addr, mask, value in expect.bit_reads:
        seen = [v for (tc, a, v) in capture.timed_reads if a == addr and abs(tc - t) < 0.5]
        if not seen:
            result.fail("read of %04x at %.1f ns not captured" % (addr, t))
        elif seen[0] & mask != value:
            result.fail("read of %04x at %.1f ns returned %08x, predicted %08x under mask %08x"
                        % (addr, t, seen[0], value, mask))
        else:
            result.ok_check()
    return result


def _check_copy(result, where, e, c, guard, byte_ns, broken):
    t, data, number = c
    faults = []
    state = fcs_state(data)
    if state != e.fcs:
        faults.append("FCS %s, predicted %s" % (state, e.fcs))
    end = t + (8 + len(data)) * byte_ns
    if t < e.open_ns + guard - TIME_TOLERANCE_NS:
        faults.append("starts %.1f ns before its window opens plus the guard" % (e.open_ns + guard - t))
    if end > e.close_ns - guard + TIME_TOLERANCE_NS:
        faults.append("ends %.1f ns after its window closes less the guard" % (end - e.close_ns + guard))
    if number in broken:
        faults.append(broken[number])
    if faults:
        result.fail("%s: copy at %.1f ns: %s" % (where, t, "; ".join(faults)))
    else:
        result.ok_check()


def _address_history(stream):
    """Per port and address register, the value before traffic and each write
    in traffic, for the ports whose addresses or VLAN ID are written then."""
    cfg = rm.Config()
    for addr, data in stream.regs:
        rm.apply_write(cfg, addr, data)
    history = {}
    for item in stream.items:
        if item.kind != "write":
            continue
        port, offset = divmod(item.address - rm.REG_PORT_BASE, rm.REG_PORT_STRIDE)
        if not 0 <= port < rm.NUM_PORTS or offset not in ADDRESS_FIELDS:
            continue
        if port not in history:
            start = address_registers(cfg.ports[port])
            history[port] = {o: [(-math.inf, v)] for o, v in start.items()}
        history[port][offset].append((item.t, item.value & ADDRESS_MASKS[offset]))
    return history


def _check_addresses(result, stream, capture):
    """Each address register and the VLAN ID of a copy near a write carries the
    old or the new value whole. Farther than the margin, only one of them."""
    history = _address_history(stream)
    if not history:
        return
    for port, t, data in capture.copies:
        if port not in history or copy_class(data) is None or len(data) < 64:
            continue
        faults = []
        for offset, value in address_fields(data):
            steps = history[port][offset]
            held = [v for t_write, v in steps if t_write < t - ADDRESS_MARGIN_NS][-1:]
            near = [v for t_write, v in steps if abs(t_write - t) <= ADDRESS_MARGIN_NS]
            allowed = held + near
            if value not in allowed:
                faults.append("%s %x where %s was due" % (
                    FIELD_NAMES[offset], value, " or ".join("%x" % v for v in allowed)))
        if faults:
            result.fail("port %d: copy at %.1f ns: %s" % (port, t, "; ".join(faults)))
        else:
            result.ok_check()
