# =============================================================================
# streamio.py : stream, expect and capture files
# =============================================================================
"""Readers and writers of the three verification files.

Every file is text with one item a line. A '#' starts a comment, and blank
lines are ignored. Numbers marked hex are written without a 0x prefix.
"""

from dataclasses import dataclass, field

DOMAINS = ("du", "dp", "tx")
SECOND_CYCLES = 125_000_000       # tx cycles in a second, fewer only in simulation
SHORT_SECOND_STEP = 1_250_000     # a shortened second is a whole number of 10 ms frames


class FormatError(ValueError):
    pass


def _lines(path):
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if text:
                yield number, text.split()


def _hex_bytes(text, where):
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise FormatError("%s: bad hex bytes" % where) from None


# =============================================================================
# Stream
# =============================================================================

@dataclass
class Item:
    kind: str                 # pps, frame, rxerr, du_loss, du_slow, reset, write, read, end
    t: float
    data: bytes = None        # frame, rxerr
    byte: int = None          # rxerr
    duration: float = None    # du_loss, du_slow
    domain: str = None        # reset
    address: int = None       # write, read
    value: int = None         # write
    mhz: float = None         # du_slow


@dataclass
class Stream:
    regs: list = field(default_factory=list)
    du_ppm: float = 0.0
    ref_ppm: float = 0.0
    second_cycles: int = SECOND_CYCLES
    items: list = field(default_factory=list)
    comments: list = field(default_factory=list)

    @property
    def end_time(self):
        ends = [item.t for item in self.items if item.kind == "end"]
        return ends[0] if ends else None


def read_stream(path):
    stream = Stream()
    seen_end = False
    for number, words in _lines(path):
        where = "%s:%d" % (path, number)
        kind = words[0]
        try:
            if kind == "reg" and len(words) == 3:
                if stream.items:
                    raise FormatError("%s: register write after traffic" % where)
                stream.regs.append((int(words[1], 16), int(words[2], 16)))
            elif kind == "du_ppm" and len(words) == 2:
                stream.du_ppm = float(words[1])
            elif kind == "ref_ppm" and len(words) == 2:
                stream.ref_ppm = float(words[1])
            elif kind == "second_cycles" and len(words) == 2:
                if stream.items:
                    raise FormatError("%s: second_cycles after traffic" % where)
                cycles = int(words[1])
                if not 0 < cycles <= SECOND_CYCLES or cycles % SHORT_SECOND_STEP:
                    raise FormatError("%s: second_cycles must be a multiple of %d up to %d"
                                      % (where, SHORT_SECOND_STEP, SECOND_CYCLES))
                stream.second_cycles = cycles
            elif kind == "pps" and len(words) == 2:
                stream.items.append(Item("pps", float(words[1])))
            elif kind == "frame" and len(words) == 3:
                stream.items.append(Item("frame", float(words[1]), data=_hex_bytes(words[2], where)))
            elif kind == "rxerr" and len(words) == 4:
                data = _hex_bytes(words[3], where)
                byte = int(words[2])
                if not 0 <= byte < len(data):
                    raise FormatError("%s: RX_ER byte outside the frame" % where)
                stream.items.append(Item("rxerr", float(words[1]), data=data, byte=byte))
            elif kind == "du_loss" and len(words) == 3:
                stream.items.append(Item("du_loss", float(words[1]), duration=float(words[2])))
            elif kind == "du_slow" and len(words) == 4:
                mhz = float(words[3])
                if not 0.5 <= mhz < 32.0:
                    raise FormatError("%s: a slowed DU clock runs at 0.5 to 32 MHz" % where)
                stream.items.append(Item("du_slow", float(words[1]), duration=float(words[2]),
                                         mhz=mhz))
            elif kind == "read" and len(words) == 3:
                stream.items.append(Item("read", float(words[1]), address=int(words[2], 16)))
            elif kind == "reset" and len(words) == 3:
                if words[1] not in DOMAINS:
                    raise FormatError("%s: unknown reset domain %s" % (where, words[1]))
                stream.items.append(Item("reset", float(words[2]), domain=words[1]))
            elif kind == "write" and len(words) == 4:
                stream.items.append(Item("write", float(words[1]), address=int(words[2], 16),
                                         value=int(words[3], 16)))
            elif kind == "end" and len(words) == 2:
                stream.items.append(Item("end", float(words[1])))
                seen_end = True
            else:
                raise FormatError("%s: cannot read '%s'" % (where, " ".join(words)))
        except ValueError as error:
            if isinstance(error, FormatError):
                raise
            raise FormatError("%s: %s" % (where, error)) from None
    if not seen_end:
        raise FormatError("%s: no end item" % path)
    times = [item.t for item in stream.items]
    if times != sorted(times):
        raise FormatError("%s: items are not in time order" % path)
    if stream.items[-1].kind != "end":
        raise FormatError("%s: items after the end item" % path)
    return stream


def write_stream(stream, path, header=()):
    with open(path, "w") as out:
        for line in list(header) + stream.comments:
            out.write("# %s\n" % line if line else "#\n")
        for addr, data in stream.regs:
            out.write("reg %04x %08x\n" % (addr, data & 0xFFFFFFFF))
        out.write("du_ppm %g\n" % stream.du_ppm)
        out.write("ref_ppm %g\n" % stream.ref_ppm)
        if stream.second_cycles != SECOND_CYCLES:
            out.write("second_cycles %d\n" % stream.second_cycles)
        for item in stream.items:
            if item.kind == "frame":
                out.write("frame %.1f %s\n" % (item.t, item.data.hex()))
            elif item.kind == "rxerr":
                out.write("rxerr %.1f %d %s\n" % (item.t, item.byte, item.data.hex()))
            elif item.kind == "du_loss":
                out.write("du_loss %.1f %.1f\n" % (item.t, item.duration))
            elif item.kind == "du_slow":
                out.write("du_slow %.1f %.1f %g\n" % (item.t, item.duration, item.mhz))
            elif item.kind == "read":
                out.write("read %.1f %04x\n" % (item.t, item.address))
            elif item.kind == "reset":
                out.write("reset %s %.1f\n" % (item.domain, item.t))
            elif item.kind == "write":
                out.write("write %.1f %04x %08x\n" % (item.t, item.address, item.value & 0xFFFFFFFF))
            else:
                out.write("%s %.1f\n" % (item.kind, item.t))


# =============================================================================
# Expect
# =============================================================================

@dataclass
class ExpectCopy:
    port: int
    tclass: int
    open_ns: float
    close_ns: float
    fcs: str                  # good or inverted
    marginal: bool
    pattern: str              # hex, 'xx' for a byte of no defined value
    wire_range: tuple = None  # padded: (shortest, longest) without FCS, pattern up to the padding

    def length_fits(self, frame):
        if self.wire_range is None:
            return len(frame) * 2 == len(self.pattern)
        return self.wire_range[0] <= len(frame) - 4 <= self.wire_range[1]

    def length_text(self):
        if self.wire_range is None:
            return "%d" % (len(self.pattern) // 2)
        return "%d to %d" % (self.wire_range[0] + 4, self.wire_range[1] + 4)

    def matches(self, frame, mask_offset):
        """True when frame has the predicted length and equals the pattern.

        The sequence ID at mask_offset, bytes written 'xx' and the FCS are not
        compared. The FCS follows the sequence ID, so it is checked by its state.
        A padded copy must hold zero bytes from the pattern's end to its FCS.
        """
        return self.length_fits(frame) and not self.mismatches(frame, mask_offset)

    def mismatches(self, frame, mask_offset):
        """Offsets of the bytes before the FCS that differ, for messages."""
        bad = []
        known = len(self.pattern) // 2
        if self.wire_range is None:
            known -= 4
        for index in range(min(len(frame) - 4, known)):
            text = self.pattern[2 * index:2 * index + 2]
            if index == mask_offset or text == "xx":
                continue
            if "x" in text:
                # one digit without a defined value, as a VLAN ID beside its PCP
                high, low = text
                if high != "x" and int(high, 16) != frame[index] >> 4 or \
                        low != "x" and int(low, 16) != frame[index] & 0xF:
                    bad.append(index)
            elif int(text, 16) != frame[index]:
                bad.append(index)
        if self.wire_range is not None:
            bad.extend(index for index in range(known, len(frame) - 4) if frame[index] != 0)
        return bad


@dataclass
class Expect:
    copies: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)   # addr -> (lo, hi)
    registers: list = field(default_factory=list)  # (addr, mask, value)
    reads: list = field(default_factory=list)      # (t, addr, value) of read items
    bit_reads: list = field(default_factory=list)  # (t, addr, mask, value) of read items
    sums: list = field(default_factory=list)       # (addrs, lo, hi) of a port's fate counters
    comments: list = field(default_factory=list)


def read_expect(path):
    expect = Expect()
    for number, words in _lines(path):
        where = "%s:%d" % (path, number)
        try:
            if words[0] == "copy" and len(words) == 8:
                if words[5] not in ("good", "inverted") or words[6] not in ("0", "1"):
                    raise FormatError("%s: bad copy fields" % where)
                pattern = words[7].lower()
                if len(pattern) % 2 or any(c not in "0123456789abcdefx" for c in pattern):
                    raise FormatError("%s: bad copy bytes" % where)
                expect.copies.append(ExpectCopy(int(words[1]), int(words[2]), float(words[3]),
                                                float(words[4]), words[5], words[6] == "1", pattern))
            elif words[0] == "padded" and len(words) == 10:
                if words[5] not in ("good", "inverted") or words[6] not in ("0", "1"):
                    raise FormatError("%s: bad copy fields" % where)
                pattern = words[9].lower()
                if len(pattern) % 2 or any(c not in "0123456789abcdefx" for c in pattern):
                    raise FormatError("%s: bad copy bytes" % where)
                shortest, longest = int(words[7]), int(words[8])
                if not len(pattern) // 2 <= shortest <= longest:
                    raise FormatError("%s: bad padded length range" % where)
                expect.copies.append(ExpectCopy(int(words[1]), int(words[2]), float(words[3]),
                                                float(words[4]), words[5], words[6] == "1", pattern,
                                                (shortest, longest)))
            elif words[0] == "counter" and len(words) == 3:
                value = int(words[2])
                expect.counters[int(words[1], 16)] = (value, value)
            elif words[0] == "counter_range" and len(words) == 4:
                expect.counters[int(words[1], 16)] = (int(words[2]), int(words[3]))
            elif words[0] == "counter_sum" and len(words) >= 4:
                low, high = int(words[1]), int(words[2])
                if low > high:
                    raise FormatError("%s: bad counter sum range" % where)
                expect.sums.append((tuple(int(word, 16) for word in words[3:]), low, high))
            elif words[0] == "register" and len(words) == 4:
                expect.registers.append((int(words[1], 16), int(words[2], 16), int(words[3], 16)))
            elif words[0] == "read_at" and len(words) == 4:
                expect.reads.append((float(words[1]), int(words[2], 16), int(words[3], 16)))
            elif words[0] == "read_bits" and len(words) == 5:
                expect.bit_reads.append((float(words[1]), int(words[2], 16), int(words[3], 16),
                                         int(words[4], 16)))
            else:
                raise FormatError("%s: cannot read '%s'" % (where, " ".join(words)[:60]))
        except ValueError as error:
            if isinstance(error, FormatError):
                raise
            raise FormatError("%s: %s" % (where, error)) from None
    return expect


def write_expect(expect, path, header=()):
    with open(path, "w") as out:
        for line in list(header) + expect.comments:
            out.write("# %s\n" % line if line else "#\n")
        for c in expect.copies:
            if c.wire_range is None:
                out.write("copy %d %d %.1f %.1f %s %d %s\n" % (
                    c.port, c.tclass, c.open_ns, c.close_ns, c.fcs, int(c.marginal), c.pattern))
            else:
                out.write("padded %d %d %.1f %.1f %s %d %d %d %s\n" % (
                    c.port, c.tclass, c.open_ns, c.close_ns, c.fcs, int(c.marginal),
                    c.wire_range[0], c.wire_range[1], c.pattern))
        for addr in sorted(expect.counters):
            lo, hi = expect.counters[addr]
            if lo == hi:
                out.write("counter %04x %d\n" % (addr, lo))
            else:
                out.write("counter_range %04x %d %d\n" % (addr, lo, hi))
        for addrs, lo, hi in sorted(expect.sums):
            out.write("counter_sum %d %d %s\n" % (lo, hi, " ".join("%04x" % addr for addr in addrs)))
        for addr, mask, value in expect.registers:
            out.write("register %04x %08x %08x\n" % (addr, mask, value))
        for t, addr, value in expect.reads:
            out.write("read_at %.1f %04x %08x\n" % (t, addr, value))
        for t, addr, mask, value in expect.bit_reads:
            out.write("read_bits %.1f %04x %08x %08x\n" % (t, addr, mask, value))


# =============================================================================
# Capture
# =============================================================================

@dataclass
class Capture:
    copies: list = field(default_factory=list)   # (port, t_start, bytes)
    reads: dict = field(default_factory=dict)    # addr -> value
    timed_reads: list = field(default_factory=list)   # (t, addr, value) of read items


def read_capture(path):
    capture = Capture()
    for number, words in _lines(path):
        where = "%s:%d" % (path, number)
        try:
            if words[0] == "tx" and len(words) == 4:
                capture.copies.append((int(words[1]), float(words[2]), _hex_bytes(words[3], where)))
            elif words[0] == "read" and len(words) == 3:
                capture.reads[int(words[1], 16)] = int(words[2], 16)
            elif words[0] == "read_at" and len(words) == 4:
                capture.timed_reads.append((float(words[1]), int(words[2], 16), int(words[3], 16)))
            else:
                raise FormatError("%s: cannot read '%s'" % (where, " ".join(words)[:60]))
        except ValueError as error:
            if isinstance(error, FormatError):
                raise
            raise FormatError("%s: %s" % (where, error)) from None
    return capture


def write_capture(capture, path):
    with open(path, "w") as out:
        for port, t, data in capture.copies:
            out.write("tx %d %.1f %s\n" % (port, t, data.hex()))
        for addr in sorted(capture.reads):
            out.write("read %04x %08x\n" % (addr, capture.reads[addr]))
        for t, addr, value in capture.timed_reads:
            out.write("read_at %.1f %04x %08x\n" % (t, addr, value))
