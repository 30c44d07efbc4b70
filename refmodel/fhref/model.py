# =============================================================================
# model.py : reference model of the multiplexer
# =============================================================================
"""Predicts every RU port's copies and every counter from a stream.

The model is event driven. It runs the stream twice, once with the shortest
and once with the longest pipeline allowance (FAST and SLOW below), and
compares the two runs. A copy whose outcome differs between them is marked
marginal, and a counter that differs is given as a range.
"""

import heapq
import math
from collections import deque
from copy import deepcopy
from dataclasses import dataclass, field

from . import readtime
from . import regmap as rm
from .airtime import LocalClock, air_time_ns
from .frames import PLANE_C, PLANE_U, TPID, fcs_bytes, parse
from .streamio import Expect, ExpectCopy

START_THRESHOLD = 64 + 24          # bytes buffered before a whole copy starts
SPLIT_SPAN = 680                   # a piece closes this far past its first passing section
STATUS_LEAD = 80                   # a first piece ends this far past its frame, in bytes
TRAIL_LEAD = 24                    # and this far past its own data
MAX_WIRE = rm.MAX_FRAME - 4        # no copy leaves longer, FCS not counted
START_WORDS = 8                    # port FIFO words of the threshold, then per extent
EXTENT_WORDS_WHOLE = 3
EXTENT_WORDS_PARTIAL = 5
DU_LOSS_DETECT_NS = 2000
DU_STABLE_NS = 100_000
REOPEN_UNCERTAIN_NS = 10_000
DP_REOPEN_NS = 530_000             # ingress waits for a fresh time snapshot after a dp reset
RACE_NS = 1000                     # start and bad status this close cannot be called
TIME_EDGE_NS = 1000                # a message this close to a change of time validity cannot be called
ABORT_HOLDBACK = 32                # bytes of an aborted frame that may not reach the store
DP_RESET_KEEP = 64                 # bytes of a copy surely in the port FIFO at a dp reset
DP_CUT_NS = 1000                   # a dp reset this close to a frame's end may or may not cut it
GATE_EARLY_NS = 1000               # the du_rx gate follows a write of INGRESS_EN at t somewhere
GATE_LATE_NS = 2000                # from t - early to t + late: 1 us delivery, a register, a crossing
SLOW_DETECT_EARLY_NS = 1500        # earliest loss of a slowed DU clock, 2 us after a toggle 512 ns back
TOGGLE_CYCLES = 64                 # RXC cycles between changes of the activity toggle
TX_APPLY_NS = {"fast": 100.0, "slow": 500.0}   # last MAC idle to the tx reset and the flush
READ_MARGIN_NS = 1000              # a read this close to a change of its domain cannot be called
STATUS_LAG_NS = 60.0               # STATUS follows its source through three ctl cycles
READ_SAMPLE_NS = 1000.0            # a read samples its register within 1 us of its address
DU_LOSS_LATEST_NS = 2600.0         # a stopped DU clock is declared lost within 2.6 us
DU_FLUSH_NS = 30_000.0             # and the DU-loss sequence empties the store 30 us after that
STATUS_QUIET_NS = 100_000.0        # no reset or flush of invalid time this long before a STATUS read
DEAD_CODE = 0xDEAD_0000
DU_RX_COUNTERS = ("rx_frames", "rx_bytes", "rx_fcs_error", "rx_runt", "rx_oversize",
                  "rx_truncated", "rx_not_ecpri", "rx_unsupported", "rx_fragment")
MARKER_NS = 200.0                  # a release marker's metadata read and release
PAD_MARGIN_NS = 500.0              # added to a first piece's longest wait when its padding range is given
FINISH_MAX_NS = 300.0              # the frame's end in du_rx to the writer's finish, at most
READ_MAX_NS = 300.0                # hand-off to the read engine's metadata read, at most
RX_END_CYCLES = 10                 # RXC cycles du_rx needs after a frame's last FCS byte
RECORD_CYCLES = 7                  # and after the byte that closes a record, FCS delay not counted
LENGTH_CYCLES = 3                  # more for a U-plane section, whose length is formed first
PORT_WRITE_NS = 1000               # a port register reaches dp or tx within 1 us of CS_N rising
ADDRESS_MARGIN_NS = 1200           # a copy launched this close to a write may carry either value
ADDRESS_SLACK_NS = 1000            # widens the model's own span, since it times launches loosely

# counters that end a copy or piece
FATE_COUNTERS = ("tx_frames", "tx_late", "tx_bad_frame", "tx_time_step", "q_full", "tx_flushed",
                 "late_queue")

# port register: first byte and width of its field in a copy
ADDRESS_FIELDS = {rm.PR_DA_HI: (0, 2), rm.PR_DA_LO: (2, 4), rm.PR_SA_HI: (6, 2),
                  rm.PR_SA_LO: (8, 4), rm.PR_VLAN: (14, 2)}
ADDRESS_MASKS = {rm.PR_DA_HI: 0xFFFF, rm.PR_DA_LO: 0xFFFFFFFF, rm.PR_SA_HI: 0xFFFF,
                 rm.PR_SA_LO: 0xFFFFFFFF, rm.PR_VLAN: 0xFFF}


class StreamError(ValueError):
    """The stream breaks a rule of the model or asks for a call too close to make."""


@dataclass(frozen=True)
class Timing:
    name: str
    build_ns: float    # arrival of the deciding byte at the DU pins to the queue
    start_ns: float    # hand-off, or the last byte needed, to the first preamble byte
    fifo_ns: float     # last word of the start threshold in the port FIFO to the preamble


FAST = Timing("fast", 100.0, 100.0, 50.0)
SLOW = Timing("slow", 1500.0, 1500.0, 400.0)


# =============================================================================
# Records
# =============================================================================

@dataclass(eq=False)
class Frame:
    index: int
    t: float
    data: bytes                  # without FCS
    fcs: bytes
    wire_len: int                # with FCS
    rx_error_byte: int = None
    msg: object = None
    status: str = None           # None for good, else the counter that counts it
    k_avail: int = 0             # bytes that reach the store
    aborted: bool = False
    soft_abort: bool = False
    t_cut: float = None          # the DU clock stopped under the frame or its tail
    t_rx_end: float = math.inf   # last byte du_rx needs to end the frame for the store
    accepted: bool = False
    stored: bool = False
    eaxc_index: int = None
    count: int = 0
    closed: bool = True
    gate_closed: bool = False    # INGRESS_EN clear at its start
    cut: bool = False            # ingress closed by a dp reset or INGRESS_EN while the frame arrived
    flushed: bool = False
    finished: bool = False
    t_finished: float = math.inf   # planned end of the writer's work on the frame
    t_status: float = math.inf   # the transmit MACs know a bad status from here
    store_words: int = 0
    addr: int = 0                # metadata word in the ring
    builds: dict = field(default_factory=dict)     # port -> Build, shape not yet fixed


@dataclass(eq=False)
class Build:
    """A port's copy whose shape is fixed section by section, in pieces."""
    air: int
    open_sections: list = field(default_factory=list)  # (time, passes) of the open piece
    first: bool = True           # the open piece is the copy's first
    split_queued: bool = False   # an earlier piece is queued and keeps the share
    pieces: int = 0
    done: bool = False
    flushed: bool = False        # a tx reset or invalid time met the copy in build
    flushed_pieces: int = 0      # later pieces counted in tx_flushed and never queued


@dataclass(eq=False)
class Copy:
    frame: Frame
    port: int
    tclass: int
    plane: int
    whole: bool
    data: bytearray              # copy without FCS, sequence ID not yet set
    defined: int                 # bytes [0, defined) have a defined value
    seq_offset: int
    egress_eaxc: int
    open_local: int
    close_local: int
    open_t: float
    close_t: float
    entries: int
    fifo_words: int
    read_words: int
    runs: list = field(default_factory=list)   # (offset, length) in frame bytes, header run first
    t_enq: float = 0.0
    t_ready: float = 0.0
    t_handoff: float = None
    t_start: float = None
    dur: float = 0.0
    seq: int = None
    fate: str = None             # sent, or the counter of the drop
    inverted: bool = False
    underrun: bool = False
    piece: int = 0
    first_piece: bool = True
    keep_share: bool = False     # a later piece or a marker returns the share
    marker: bool = False         # releases the share after the pieces, sends nothing
    payload_end: int = None      # a padded first piece: bytes before its padding
    floor: int = None            # and its shortest wire length, without FCS
    lead: int = None             # and its length before any wait, which may pass MAX_WIRE
    size: int = None             # a piece's bytes before its padding
    wire: int = None             # wire length without FCS in this run, once launched
    unsettled: frozenset = frozenset()   # port registers a write near the launch may change

    @property
    def key(self):
        return (self.frame.index, self.port, self.piece)

    @property
    def bad(self):
        return self.frame.status is not None or self.frame.aborted


# =============================================================================
# Store
# =============================================================================

class Store:
    def __init__(self):
        self.frames = deque()
        self.words = 0
        self.head = 0
        self.allocated = 0

    def allocate(self, frame):
        if len(self.frames) >= rm.SLOTS or rm.BANK_WORDS_TOTAL - self.words < rm.MAX_FRAME_WORDS + 1:
            return False
        self.allocated += 1
        frame.store_words = -(-len(frame.data) // 8) + 1
        frame.addr = self.head
        self.head = (self.head + frame.store_words) % rm.BANK_WORDS_TOTAL
        self.words += frame.store_words
        self.frames.append(frame)
        frame.stored = True
        return True

    def release(self, frame):
        if frame.stored:
            if frame.count <= 0:
                raise AssertionError("release of frame %d at count 0" % frame.index)
            frame.count -= 1
            self.reclaim()

    def reclaim(self):
        while self.frames and self.frames[0].finished and self.frames[0].count == 0:
            self.words -= self.frames.popleft().store_words

    def reset(self):
        for frame in self.frames:
            frame.stored = False
        self.frames.clear()
        self.words = 0
        self.head = 0

    @property
    def empty(self):
        return not self.frames


# =============================================================================
# Port: queue, retimer, read engine and transmit MAC
# =============================================================================

class Port:
    def __init__(self, sim, index):
        self.sim = sim
        self.index = index
        self.queues = [deque() for _ in range(rm.NUM_CLASSES)]
        self.entries = 0
        self.peak_entries = 0
        self.fifo = deque()
        self.fifo_words = 0
        self.re_free = -math.inf
        self.phases = None           # schedule phases possible when the engine frees
        self.engine_wait = False     # an eligible head waits for the engine
        self.wire_end = -math.inf
        self.on_wire = None
        self.seq = {}
        self.wakes = set()

    def count(self, name, amount=1):
        self.sim.counters[rm.tx_counter_addr(self.index, name)] += amount

    def schedule(self, t):
        if t not in self.wakes:
            self.wakes.add(t)
            self.sim.at(t, 3, lambda: self.wake(t))

    def enqueue(self, copy, t, build=None):
        """Queue a whole copy or a piece. A piece that keeps the share must
        leave 2 entries free for the copy's last piece or its marker."""
        copy.t_enq = t
        reserve = 2 if copy.keep_share else 0
        if self.entries + copy.entries + reserve > rm.QUEUE_ENTRIES:
            copy.fate = "q_full"
            self.count("q_full")
            if build is not None and build.split_queued and not copy.keep_share:
                self.append(self.sim.make_marker(copy.frame, self.index, build.air, t), t)
            elif not copy.keep_share:
                self.sim.release(copy, t)
            return
        if copy.keep_share:
            build.split_queued = True
        self.append(copy, t)

    def append(self, copy, t):
        queue = self.queues[copy.tclass]
        if queue and copy.open_local < queue[-1].open_local and not copy.marker:
            self.count("out_of_order")
        queue.append(copy)
        self.entries += copy.entries
        self.peak_entries = max(self.peak_entries, self.entries)
        self.wake(t)

    def drop_all(self, t, reason, queued_reason=None):
        """Drop every copy not yet started. A reason of None drops it uncounted.

        queued_reason, where given, counts the copies still in the queues apart
        from those already in the port FIFO.
        """
        queued = [c for queue in self.queues for c in queue]
        for copy in queued:
            if not copy.keep_share:
                self.sim.release(copy, t)
        for queue in self.queues:
            queue.clear()
        self.entries = 0
        in_fifo = list(self.fifo)
        self.fifo.clear()
        self.fifo_words = 0
        for copies, why in ((queued, queued_reason or reason), (in_fifo, reason)):
            for copy in copies:
                copy.fate = why or "lost"
                if why and not copy.marker:
                    self.count(why)

    def wake(self, t):
        self.wakes.discard(t)
        if not self.sim.running(t):
            return
        sim = self.sim
        timing = sim.timing
        progress = True
        while progress:
            progress = False

            # retimer: late heads, a marker among them uncounted
            for queue in self.queues:
                while queue and t >= queue[0].close_t:
                    copy = queue.popleft()
                    self.entries -= copy.entries
                    copy.fate = "late_queue"
                    if not copy.marker:
                        self.count("late_queue")
                    if not copy.keep_share:
                        sim.release(copy, t)

            # retimer: hand-off
            heads = [queue[0] for queue in self.queues if queue]
            if heads:
                head = min(heads, key=lambda c: (c.open_local, c.tclass))
                if head.open_t > t:
                    self.schedule(head.open_t)
                elif self.re_free > t:
                    self.engine_wait = True
                    self.schedule(self.re_free)
                elif head.marker:
                    # the read engine reads the metadata word for the slot
                    self.queues[head.tclass].popleft()
                    self.entries -= head.entries
                    head.fate = "marker"
                    self.re_free = t + MARKER_NS
                    self.phases = None
                    sim.release(head, self.re_free)
                    self.schedule(self.re_free)
                    progress = True
                elif self.fifo_words + head.fifo_words <= rm.PORT_FIFO_WORDS:
                    self.queues[head.tclass].popleft()
                    self.entries -= head.entries
                    self.hand_off(head, t)
                    progress = True

            # a soft tx reset holds the MACs, and heads whose windows close
            # before it applies are dropped late
            if sim.tx_apply is not None:
                for queue in self.queues:
                    if queue and t < queue[0].close_t < sim.tx_apply:
                        self.schedule(queue[0].close_t)

            # transmit MAC
            if self.fifo and t >= self.wire_end and sim.tx_apply is None:
                copy = self.fifo[0]
                header_seen = copy.t_handoff + timing.start_ns
                gap = 8 if (header_seen <= self.wire_end and copy.open_t <= self.wire_end
                            and sim.shorten_gap) else 12
                start = max(header_seen, copy.t_ready, copy.open_t + sim.guard_sim,
                            self.wire_end + gap * sim.tx_byte_ns)
                if copy.lead is not None:
                    # held until it fits in the largest frame
                    start = max(start, copy.t_handoff + timing.fifo_ns
                                + (copy.lead - MAX_WIRE) * sim.tx_byte_ns,
                                copy.t_ready + (copy.payload_end + TRAIL_LEAD - MAX_WIRE)
                                * sim.tx_byte_ns)
                if start > t + 1e-6:
                    self.schedule(start)
                else:
                    self.fifo.popleft()
                    self.fifo_words -= copy.fifo_words
                    self.mac_decide(copy, t)
                    progress = True

    def hand_off(self, copy, t):
        sim = self.sim
        status_read = copy.frame.t_status - sim.timing.start_ns
        if copy.bad and status_read <= t:
            copy.fate = "tx_bad_frame"
            self.count("tx_bad_frame")
            if not copy.keep_share:
                sim.release(copy, t)
            return
        # a first piece read before its status launches whatever the status
        if copy.bad and copy.first_piece and not copy.whole and abs(status_read - t) < RACE_NS:
            sim.races.append(copy)
        # A first piece whose status is final at the read is padded to 60 bytes
        # only. The fast run takes its hand-off as the read and the writer's
        # finish at its latest, so it calls the status final only when it must
        # be; the slow run calls it final whenever it may be.
        if sim.timing.name == FAST.name:
            final = t >= copy.frame.t_rx_end + FINISH_MAX_NS
        else:
            final = t + READ_MAX_NS >= copy.frame.t_rx_end
        if copy.lead is not None and not copy.bad and final:
            wire = max(60, copy.payload_end)
            del copy.data[wire:]
            copy.defined = min(copy.defined, wire)
            copy.dur = (8 + wire + 4) * sim.tx_byte_ns
            copy.payload_end = copy.floor = copy.lead = None
        copy.t_handoff = t
        release, free, ready = self.read_time(copy, t)
        copy.t_ready = max(copy.t_ready, ready + sim.timing.fifo_ns)
        self.re_free = free
        if not copy.keep_share:
            sim.release(copy, release)
        self.fifo.append(copy)
        self.fifo_words += copy.fifo_words
        self.schedule(free)

    def read_time(self, copy, t):
        """Release, engine free and start-threshold times of a copy handed off at t.

        The fast run takes the earliest schedule phase and the slow run the
        latest. A frame still arriving limits the read to the writer's progress.
        """
        sim = self.sim
        frame = copy.frame
        cycle = readtime.CYCLE_NS

        def cycles(t_word):
            return max(0, math.ceil((t_word - t) / cycle))

        ready = finish = None
        if frame.t_finished > t:
            finish = cycles(frame.t_finished)
            received = frame.k_avail if frame.aborted else len(frame.data)
            ready = []
            for k in range(readtime.LAST_WORD + 1):
                end = min(8 * (k + 1), len(frame.data))
                t_word = frame.t_finished
                if end <= received:
                    t_word = min(t_word, sim.t_after(frame, end) + sim.timing.build_ns)
                ready.append(cycles(t_word))
        # A copy taken as the previous one ends starts at that one's phase,
        # which is followed from copy to copy. Any other starts at any phase.
        starts = range(readtime.SCHEDULE_SLOTS)
        if self.engine_wait and t == self.re_free and self.phases is not None:
            starts = self.phases
        self.engine_wait = False
        shift = readtime.SLOT_CYCLES * (frame.addr % readtime.NUM_BANKS)
        by_phase = readtime.read_times(copy.runs, not copy.whole, ready, finish)
        times = [by_phase[(start - shift) % readtime.SCHEDULE_SLOTS] for start in starts]
        self.phases = frozenset((start + x.free) % readtime.SCHEDULE_SLOTS
                                for start, x in zip(starts, times))
        pick = min if sim.timing.name == FAST.name else max

        extents = len(copy.runs)
        if copy.whole:
            count = START_WORDS + EXTENT_WORDS_WHOLE * extents
        elif finish is not None and not copy.first_piece:
            count = math.inf        # a pending later piece starts with its trailer
        else:
            count = START_WORDS + EXTENT_WORDS_PARTIAL * extents
        release = pick(x.release for x in times)
        free = pick(x.free for x in times)
        if copy.first_piece and not copy.whole:
            # a first piece's record follows its last data word, not its trailer
            ready_cycle = pick(x.ready(min(count, len(x.words))) for x in times)
        else:
            ready_cycle = pick(x.ready(count) for x in times)
        return t + release * cycle, t + free * cycle, t + ready_cycle * cycle

    def mac_decide(self, copy, t):
        sim = self.sim

        # A later piece whose status was pending at the read starts only with
        # its trailer, so a bad frame always stops it here. A first piece
        # starts on its threshold and is never held for its trailer.
        if copy.bad and not copy.whole and not copy.first_piece:
            copy.fate = "tx_bad_frame"
            self.count("tx_bad_frame")
            return

        if copy.bad and copy.whole and abs(copy.frame.t_status - t) < RACE_NS:
            sim.races.append(copy)
        if copy.bad and copy.whole and copy.frame.t_status <= t:
            copy.fate = "tx_bad_frame"
            self.count("tx_bad_frame")
            return
        if t + copy.dur > copy.close_t - sim.guard_sim:
            copy.fate = "tx_late"
            self.count("tx_late")
            return
        key = (copy.egress_eaxc, copy.plane)
        copy.seq = self.seq.get(key, 0)
        self.seq[key] = (copy.seq + 1) & 0xFF
        copy.fate = "sent"
        copy.t_start = t
        copy.inverted = copy.bad
        if sim.address_writes:
            sim.launch_addresses(copy, t)
        if copy.frame.rx_error_byte is not None:
            raise StreamError("a copy of the RX_ER frame at %.1f ns would launch; the model does"
                              " not predict its bytes" % copy.frame.t)
        # the store writer fills a truncated frame with zeros to its announced
        # length, and so it does a frame cut by a soft du_rx reset at once; only
        # the DU clock's loss, detected 2 us later, starves the port FIFO
        copy.underrun = copy.frame.aborted and not copy.frame.soft_abort
        copy.wire = len(copy.data)
        if copy.lead is not None:
            # the MAC takes its wait since the header reached it off the padding
            waited = int(max(0.0, t - copy.t_handoff - sim.timing.fifo_ns) / sim.tx_byte_ns)
            copy.wire = max(copy.floor, min(copy.lead - waited, copy.wire))
        self.wire_end = t + (8 + copy.wire + 4) * sim.tx_byte_ns
        self.on_wire = copy
        self.count("tx_frames")
        # a padded first piece is counted at its longest, and the expect file
        # gives the range
        self.count("tx_bytes", len(copy.data) + 4)
        if copy.inverted:
            self.count("tx_inverted_fcs")
        if copy.underrun:
            self.count("tx_underrun")
        sim.sent.append(copy)
        self.schedule(self.wire_end)


# =============================================================================
# One run of the stream
# =============================================================================

class Run:
    def __init__(self, stream, timing, shorten_gap=True):
        self.stream = stream
        self.timing = timing
        self.shorten_gap = shorten_gap
        self.cfg = rm.Config()
        for addr, data in stream.regs:
            rm.apply_write(self.cfg, addr, data)
        self.check_config()
        self.second_ns = stream.second_cycles * 8
        self.clock = LocalClock(stream.ref_ppm, trim=self.cfg.trim, second_ns=self.second_ns)
        self.first_clock = self.clock
        self.pps_edges = [item.t for item in stream.items if item.kind == "pps"]
        self.du_byte_ns = 8.0 / (1.0 + stream.du_ppm * 1e-6)
        self.tx_byte_ns = 8.0 / self.clock.ref_rate
        self.guard_sim = self.cfg.guard_ns / self.clock.ref_rate
        self.counters = {addr: 0 for addr in rm.all_counter_addrs()}
        self.store = Store()
        self.ports = [Port(self, p) for p in range(rm.NUM_PORTS)]
        self.copies = {}
        self.sent = []
        self.frames = []
        self.heap = []
        self.order = 0
        self.end_time = stream.end_time
        self.last_seq = {}
        self.pending_seq = {}
        self.closed = []           # (start, stop) spans where ingress discards frames unseen
        self.uncertain = []        # (start, stop) spans where a frame start cannot be called
        self.tx_apply = None       # a soft tx reset waits for the MACs until then
        self.tx_applied = []
        self.need_sec = not self.cfg.tod_written
        self.slow_spans = []       # (start, end) of slowed DU clocks
        self.stopped_spans = []    # (start, reopen, MHz or None) of DU clock stops and slowings
        self.reads = []            # (t, address, value)
        self.bit_reads = []        # (t, address, mask, value)
        self.invalid_times = []
        self.pending_aborts = []
        self.soft_aborts = []
        self.dp_resets = []
        self.gate_steps = []       # (time of the write, INGRESS_EN after it)
        self.enable_steps = []     # (time of the write, port, ENABLE after it)
        self.address_writes = []   # (time of the write, port, register offset, value)
        self.races = []
        self.tod_next_sec = self.cfg.tod_next_sec if self.cfg.tod_written else None

    # -------------------------------------------------------------------------
    # Configuration limits
    # -------------------------------------------------------------------------

    def check_config(self, cfg=None):
        cfg = cfg or self.cfg
        for p, pc in enumerate(cfg.ports):
            if not pc.enable:
                continue
            for c in range(rm.NUM_CLASSES):
                if pc.win_open[c] <= pc.win_close[c]:
                    raise StreamError("port %d class %d: window opens after it closes" % (p, c))
            used = {}
            for index, entry in enumerate(pc.filters):
                if cfg.eaxc_match[index] is None or not (entry.enable_c or entry.enable_u):
                    continue
                for plane, on in ((PLANE_C, entry.enable_c), (PLANE_U, entry.enable_u)):
                    if on:
                        key = (entry.egress_eaxc, plane)
                        if key in used:
                            raise StreamError("port %d maps two indices to egress eAxC %04x"
                                              % (p, entry.egress_eaxc))
                        used[key] = index
        if cfg.lifetime_ns() > rm.LIFETIME_LIMIT_NS:
            raise StreamError("horizon + widest window + 25 us is %.1f us, above 688 us"
                              % (cfg.lifetime_ns() / 1000))

    # -------------------------------------------------------------------------
    # Event queue
    # -------------------------------------------------------------------------

    def at(self, t, priority, action):
        self.order += 1
        heapq.heappush(self.heap, (t, priority, self.order, action))

    def running(self, t):
        return t <= self.end_time

    def count(self, name, amount=1):
        self.counters[rm.rx_counter_addr(name)] += amount

    def count_eaxc(self, index, name, amount=1):
        self.counters[rm.eaxc_counter_addr(index, name)] += amount

    def release(self, copy, t):
        frame = copy.frame
        self.at(t, 2, lambda: self.store.release(frame) if frame.stored else None)

    def t_after(self, frame, k):
        """Time at which the first k bytes after the SFD have arrived."""
        return frame.t + (8 + k) * self.du_byte_ns

    # -------------------------------------------------------------------------
    # Main loop
    # -------------------------------------------------------------------------

    def run(self):
        items = self.stream.items
        for item in items:
            if item.kind == "pps":
                self.at(item.t, 0, lambda t=item.t: self.on_pps(t))
            elif item.kind in ("du_loss", "du_slow"):
                self.plan_du_loss(item.t, item.duration, item.mhz)
            elif item.kind == "reset":
                self.plan_reset(item.domain, item.t)
            elif item.kind == "write":
                self.plan_write(item.t, item.address, item.value)
            elif item.kind == "read":
                self.plan_read(item.t, item.address)
        previous_end = -math.inf
        for item in items:
            if item.kind in ("frame", "rxerr"):
                frame = Frame(len(self.frames), item.t, item.data[:-4], item.data[-4:],
                              len(item.data), rx_error_byte=item.byte if item.kind == "rxerr" else None)
                if frame.t < previous_end:
                    raise StreamError("frame at %.1f ns starts before the previous one ends" % frame.t)
                previous_end = self.t_after(frame, frame.wire_len + 1)
                self.frames.append(frame)
                self.plan_frame(frame)
        while self.heap:
            t, _, _, action = heapq.heappop(self.heap)
            if t > self.end_time:
                break
            action()
        self.check_acquisition()
        self.finish()
        return self

    # -------------------------------------------------------------------------
    # Time base
    # -------------------------------------------------------------------------

    def on_pps(self, t):
        for t_apply in self.tx_applied:
            if abs(t - t_apply) < TIME_EDGE_NS:
                raise StreamError("PPS edge at %.1f ns too close to a tx reset to call" % t)
        result = self.clock.pps(t, self.tod_next_sec)
        if result == "step":
            self.time_invalid(t)
        if result is not None:
            expiry = t + self.clock.HOLDOVER_NS / self.clock.ref_rate
            self.at(expiry, 0, lambda: self.check_holdover(expiry))

    def check_holdover(self, expiry):
        if not self.clock.pps_times:
            return
        if self.clock.pps_times[-1] + self.clock.HOLDOVER_NS / self.clock.ref_rate <= expiry:
            self.time_invalid(expiry)

    def time_invalid(self, t):
        # the dp queues flush and the tx MACs discard what is in their FIFOs
        self.invalid_times.append(t)
        for port in self.ports:
            port.drop_all(t, "tx_time_step", queued_reason="tx_flushed")
        self.flush_builds()

    def flush_builds(self):
        """A flush that meets a copy in build flushes each of its later pieces."""
        for frame in self.frames:
            for build in frame.builds.values():
                if not build.done:
                    build.flushed = True

    def time_valid(self, t):
        return self.clock.valid(t)

    def check_time_edge(self, t):
        near = self.clock.changes_near(t, TIME_EDGE_NS)
        near = near or any(abs(edge - t) < TIME_EDGE_NS for edge in self.pps_edges)
        near = near or any(abs(edge - t) < TIME_EDGE_NS for edge in self.tx_applied)
        near = near or (self.tx_apply is not None and abs(self.tx_apply - t) < TIME_EDGE_NS)
        if near:
            raise StreamError("message header at %.1f ns is processed too close to a PPS edge or a"
                              " change of time validity to call" % t)

    def check_acquisition(self):
        """Refuse a stream whose time stays invalid through all of its traffic."""
        if not self.frames:
            return
        first = self.first_clock.first_valid
        if first is None or first > self.end_time:
            raise StreamError("the time never becomes valid: it needs TRIM written before the"
                              " load, or a second PPS edge 0.999 s to 1.001 s after the first")

    # -------------------------------------------------------------------------
    # DU loss and resets
    # -------------------------------------------------------------------------

    def plan_du_loss(self, t, duration, mhz=None):
        detect = t + DU_LOSS_DETECT_NS
        if mhz is not None:
            # the activity toggle still changes every 64 slow cycles
            late = DU_LOSS_DETECT_NS + TOGGLE_CYCLES * 1000.0 / mhz
            detect = t + (SLOW_DETECT_EARLY_NS if self.timing is FAST else late)
            self.slow_spans.append((t, t + duration))
        reopen = t + duration + DU_STABLE_NS
        self.stopped_spans.append((t, reopen, mhz))
        self.closed.append((t, reopen))
        self.uncertain.append((reopen - REOPEN_UNCERTAIN_NS, reopen + REOPEN_UNCERTAIN_NS))
        if duration < DU_LOSS_DETECT_NS:
            raise StreamError("DU loss at %.1f ns is shorter than the detection time" % t)
        self.abort_at(t)
        self.at(detect + self.timing.build_ns, 1, lambda: self.flush_dp(detect + self.timing.build_ns))

    def plan_reset(self, domain, t):
        if domain == "du":
            self.uncertain.append((t - 2000, t + REOPEN_UNCERTAIN_NS))
            self.abort_at(t, soft=True)
            self.at(t + self.timing.build_ns, 1, lambda: self.flush_dp(t + self.timing.build_ns))
        elif domain == "dp":
            self.uncertain.append((t - 2000, t + DP_REOPEN_NS))
            self.dp_resets.append(t)
            self.at(t, 1, lambda: self.reset_dp(t))
        else:
            self.at(t, 0, lambda: self.reset_tx(t))

    # -------------------------------------------------------------------------
    # Register writes in traffic
    # -------------------------------------------------------------------------

    def plan_write(self, t, addr, data):
        resets = 1 << rm.CTRL_RESET_DU | 1 << rm.CTRL_RESET_DP | 1 << rm.CTRL_RESET_TX
        if addr == rm.REG_TOD_NEXT_SEC:
            self.at(t, 0, lambda: self.write_tod(t, data))
            return
        port, offset = divmod(addr - rm.REG_PORT_BASE, rm.REG_PORT_STRIDE)
        if 0 <= port < rm.NUM_PORTS and (offset == rm.PR_ENABLE or offset in ADDRESS_FIELDS):
            self.plan_port_write(t, port, offset, data)
            return
        if addr != rm.REG_CONTROL or data & resets:
            raise StreamError("write at %.1f ns: only CONTROL without reset bits, TOD_NEXT_SEC"
                              " and a port's ENABLE, DA, SA and VLAN can be written during"
                              " traffic" % t)
        enable = bool(data >> rm.CTRL_INGRESS_EN & 1)
        if enable != self.ingress_enable_at(math.inf):
            self.gate_steps.append((t, enable))

    def plan_port_write(self, t, port, offset, data):
        if offset in ADDRESS_FIELDS:
            self.address_writes.append((t, port, offset, data & ADDRESS_MASKS[offset]))
            return
        enable = bool(data & 1)
        if enable:
            trial = deepcopy(self.cfg)
            trial.ports[port].enable = True
            self.check_config(trial)
        self.enable_steps.append((t, port, enable))

    def port_enabled(self, port, t):
        """ENABLE of a port for a message whose header step is at t in dp."""
        enable = self.cfg.ports[port].enable
        for t_write, p, after in self.enable_steps:
            if p != port or after == enable:
                continue
            if abs(t - t_write) <= PORT_WRITE_NS:
                raise StreamError("message header at %.1f ns is processed within 1 us of the"
                                  " ENABLE write of port %d at %.1f ns, too close to call"
                                  % (t, port, t_write))
            if t_write < t:
                enable = after
        return enable

    def addresses_at(self, port, t):
        """Register values of a port's addresses and VLAN ID after the writes before t."""
        values = address_registers(self.cfg.ports[port])
        for t_write, p, offset, value in self.address_writes:
            if p == port and t_write <= t:
                values[offset] = value
        return values

    def launch_addresses(self, copy, t):
        """The MAC takes the addresses and the VLAN ID at the launch. A register
        written within the margin, widened by the model's slack, is unsettled."""
        set_address_fields(copy.data, self.addresses_at(copy.port, t))
        near = ADDRESS_MARGIN_NS + ADDRESS_SLACK_NS
        copy.unsettled = frozenset(offset for t_write, p, offset, _ in self.address_writes
                                   if p == copy.port and abs(t_write - t) <= near)

    def ingress_enable_at(self, t):
        enable = self.cfg.ingress_enable
        for t_write, after in self.gate_steps:
            if t_write + GATE_LATE_NS < t:
                enable = after
        return enable

    def check_gate(self, frame):
        """Refuse a frame whose start or end lies where INGRESS_EN may be changing."""
        t_first = self.t_after(frame, 0)
        t_last = self.t_after(frame, frame.wire_len)
        for t_write, enable in self.gate_steps:
            start, stop = t_write - GATE_EARLY_NS, t_write + GATE_LATE_NS
            if start <= t_first <= stop:
                raise StreamError("frame at %.1f ns starts too close to the INGRESS_EN write at"
                                  " %.1f ns to call" % (frame.t, t_write))
            if not enable and t_first < start and start <= t_last <= stop:
                raise StreamError("frame at %.1f ns ends too close to the INGRESS_EN write at"
                                  " %.1f ns to call whether it is cut" % (frame.t, t_write))
        frame.gate_closed = not self.ingress_enable_at(t_first)
        if not frame.gate_closed and not self.ingress_enable_at(t_last):
            # du_rx lets the frame run to its end, marked as a receive error
            frame.cut = True
            frame.status = "rx_closed"

    def write_tod(self, t, seconds):
        # taken only while TIME_NEED_SEC is set, and armed for the next edge
        if any(-TIME_EDGE_NS < t - t_apply < 2 * TIME_EDGE_NS for t_apply in self.tx_applied):
            raise StreamError("TOD_NEXT_SEC written at %.1f ns too close to a tx reset" % t)
        if any(0 <= edge - t < TIME_EDGE_NS for edge in self.pps_edges):
            raise StreamError("TOD_NEXT_SEC written at %.1f ns too close to a PPS edge" % t)
        if self.tx_apply is not None:
            raise StreamError("TOD_NEXT_SEC written at %.1f ns while a tx reset waits" % t)
        if self.need_sec:
            self.tod_next_sec = seconds
            self.need_sec = False

    def plan_read(self, t, addr):
        """A read item is predicted only where du_rx has no clock or is held in reset."""
        if addr == rm.REG_STATUS:
            self.plan_status_read(t)
            return
        name = rm.counter_name(addr)
        if name not in DU_RX_COUNTERS:
            raise StreamError("read at %.1f ns: only du_rx counters are predicted" % t)
        for start, reopen, mhz in self.stopped_spans:
            dead_from = start
            if mhz is not None:
                dead_from += DU_LOSS_DETECT_NS + TOGGLE_CYCLES * 1000.0 / mhz
            if dead_from + 100.0 <= t < reopen - READ_MARGIN_NS:
                self.reads.append((t, addr, DEAD_CODE + 1))
                return
        raise StreamError("read at %.1f ns: the model predicts a read only while the DU clock is"
                          " stopped, slowed or held in reset" % t)

    def plan_status_read(self, t):
        """STORE_EMPTY of a STATUS read, where the store keeps its oldest frame, or
        stays empty, through the sample.

        The store is left unpredicted from the earliest detection of a DU loss
        until it must be empty, and after any other flush.
        """
        sample = (t - STATUS_LAG_NS, t + READ_SAMPLE_NS)
        for start, _, mhz in self.stopped_spans:
            latest = DU_LOSS_LATEST_NS
            if mhz is not None:
                latest = DU_LOSS_DETECT_NS + TOGGLE_CYCLES * 1000.0 / mhz
            emptied = start + latest + DU_FLUSH_NS
            if sample[0] < emptied - 1e-6 and sample[1] > start + SLOW_DETECT_EARLY_NS:
                raise StreamError("read of STATUS at %.1f ns: the DU-loss flush may still be under way"
                                  % t)
        first = sample[0] - READ_MARGIN_NS
        last = sample[1] + READ_MARGIN_NS
        if last > self.end_time:
            raise StreamError("read of STATUS at %.1f ns: too close to the end item" % t)

        def quiet(events):
            if any(t - STATUS_QUIET_NS <= event <= last for event in events):
                raise StreamError("read of STATUS at %.1f ns: a reset or a flush of invalid time is"
                                  " too close for its STORE_EMPTY to be called" % t)

        quiet([item.t for item in self.stream.items if item.kind == "reset"])
        seen = {}

        def before():
            seen["frames"] = set(map(id, self.store.frames))
            seen["allocated"] = self.store.allocated

        def after():
            quiet(self.invalid_times)
            frames = self.store.frames
            if seen["frames"]:
                steady = bool(frames) and id(frames[0]) in seen["frames"]
            else:
                steady = not frames and self.store.allocated == seen["allocated"]
            if not steady:
                raise StreamError("read of STATUS at %.1f ns: the store fills or empties too close"
                                  " to the read to call" % t)
            empty = int(not seen["frames"]) << rm.STAT_STORE_EMPTY
            self.bit_reads.append((t, rm.REG_STATUS, 1 << rm.STAT_STORE_EMPTY, empty))

        self.at(first, 4, before)
        self.at(last, 4, after)

    def abort_at(self, t, soft=False):
        self.pending_aborts.append(t)
        if soft:
            self.soft_aborts.append(t)

    def flush_dp(self, t, reason="tx_flushed"):
        for port in self.ports:
            port.drop_all(t, reason)
        for frame in self.frames:
            if frame.t <= t and not frame.finished and not frame.flushed and not frame.closed:
                frame.flushed = True
                frame.t_status = min(frame.t_status, t + self.timing.start_ns)
                for p, build in frame.builds.items():
                    if reason and not build.done and self.open_piece_counted(build, t):
                        self.ports[p].count(reason)
                    build.done = True
        self.store.reset()
        self.last_seq.clear()
        self.pending_seq.clear()

    def reset_dp(self, t):
        for port in self.ports:
            copy = port.on_wire
            if copy is not None and copy.t_start <= t < port.wire_end and port.re_free > t:
                copy.inverted = True
                copy.underrun = True
                copy.defined = min(copy.defined, DP_RESET_KEEP)
                port.count("tx_inverted_fcs")
                port.count("tx_underrun")
            port.re_free = -math.inf
        self.flush_dp(t, reason=None)

    def reset_tx(self, t):
        # The MACs start nothing after the request, and the reset follows once
        # every wire is idle. Until then the retimers still drop the heads whose
        # windows close (late_queue), and the flush takes the rest.
        ends = [port.wire_end for port in self.ports if port.wire_end > t]
        self.tx_apply = max(ends, default=t) + TX_APPLY_NS[self.timing.name]
        for port in self.ports:
            port.wake(t)
        t_apply = self.tx_apply
        self.at(t_apply, 0, lambda: self.apply_tx_reset(t_apply))

    def apply_tx_reset(self, t):
        # dp counts what it flushes from the queues; the MACs discard their
        # FIFOs while tx is in reset, which counts nothing
        for port in self.ports:
            for copy in port.fifo:
                copy.fate = "lost"
            port.fifo.clear()
            port.fifo_words = 0
            port.drop_all(t, "tx_flushed")
            port.seq = {}
        self.flush_builds()
        self.tx_apply = None
        self.tx_applied.append(t)

        # the time base starts again: TIME_NEED_SEC, no TRIM, no edge seen
        self.clock = LocalClock(self.stream.ref_ppm, second_ns=self.second_ns)
        self.tod_next_sec = None
        self.need_sec = True

    # -------------------------------------------------------------------------
    # Ingress
    # -------------------------------------------------------------------------

    def plan_frame(self, frame):
        cfg = self.cfg
        t0 = frame.t
        for start, stop in self.uncertain:
            if start <= t0 <= stop:
                raise StreamError("frame at %.1f ns starts too close to a reset or the reopening"
                                  " of ingress to call" % t0)
        self.check_gate(frame)
        for start, stop in self.closed:
            if start <= t0 < stop:
                return
        t_last = self.t_after(frame, frame.wire_len)
        for t_reset in self.dp_resets:
            if t0 < t_reset and abs(t_reset - t_last) < DP_CUT_NS:
                raise StreamError("frame at %.1f ns ends too close to the dp reset at %.1f ns to"
                                  " call whether the reset cuts it" % (t0, t_reset))
            if t0 < t_reset < t_last:
                frame.cut = True
        frame.k_avail = len(frame.data)
        for start, _ in self.slow_spans:
            if t0 <= start < self.t_after(frame, frame.wire_len):
                raise StreamError("frame at %.1f ns is cut by the slowed DU clock; the model"
                                  " does not time its abort" % t0)
        slowed = {start: mhz for start, _, mhz in self.stopped_spans if mhz is not None}
        for t_abort in self.pending_aborts:
            soft = t_abort in self.soft_aborts
            cut = t0 <= t_abort < t_last
            tail = (t_abort - t_last) / self.du_byte_ns
            if not soft and 0 <= tail < RX_END_CYCLES:
                # du_rx needs 10 RXC cycles after the last FCS byte to finish
                # a frame, so a clock that stops sooner loses it. A slowed
                # clock finishes it unless the loss is seen first.
                mhz = slowed.get(t_abort)
                if mhz is not None:
                    late = (RX_END_CYCLES - tail) * 1000.0 / mhz > SLOW_DETECT_EARLY_NS
                elif tail <= RX_END_CYCLES - 1:
                    late = False
                    cut = True
                else:
                    late = True
                if late:
                    raise StreamError("frame at %.1f ns ends %.1f byte times before the DU clock"
                                      " stops or slows, too close to call whether du_rx finishes"
                                      " it" % (t0, tail))
            if cut:
                received = int((t_abort - t0) / self.du_byte_ns) - 8
                frame.aborted = True
                frame.soft_abort = soft
                frame.t_cut = None if soft else t_abort
                frame.k_avail = max(0, received - ABORT_HOLDBACK)
                detect = t_abort + (0 if t_abort in self.soft_aborts else DU_LOSS_DETECT_NS)
                frame.t_finished = detect + self.timing.build_ns
                frame.t_status = frame.t_finished + self.timing.start_ns
        if frame.aborted:
            frame.msg = parse(frame.data, cfg.uplane_comp_present, cfg.uplane_comp_default, cfg.numerology)
            self.at(t0 + self.timing.build_ns, 1, lambda: self.frame_start(frame))
            return

        # frame status, MAC level first
        n = frame.wire_len
        if n < rm.MIN_FRAME:
            frame.status = "rx_runt"
        elif n > rm.MAX_FRAME:
            frame.status = "rx_oversize"
        elif frame.rx_error_byte is not None or fcs_bytes(frame.data) != frame.fcs:
            frame.status = "rx_fcs_error"
        msg = parse(frame.data, cfg.uplane_comp_present, cfg.uplane_comp_default, cfg.numerology)
        frame.msg = msg
        if frame.status is None and msg.reason is None and msg.error is not None:
            frame.status = "rx_" + msg.error
        # du_rx ends a frame for the store at the first byte past its message
        # or the 60-byte minimum, where a frame of that length would end
        held = max(60, msg.payload_end) if msg.reason is None else MAX_WIRE
        frame.t_rx_end = self.t_after(frame, min(n, held + 4) if held < MAX_WIRE else n)
        end = frame.t_rx_end + self.timing.build_ns
        if frame.status is not None:
            frame.t_status = end + self.timing.start_ns
        frame.t_finished = end
        self.at(t0 + self.timing.build_ns, 1, lambda: self.frame_start(frame))
        self.at(end, 1, lambda: self.frame_end(frame, end))

    def frame_start(self, frame):
        if frame.gate_closed:
            frame.closed = True
            if not frame.aborted:
                self.count("rx_frames")
                self.count("rx_bytes", frame.wire_len)
                self.count("rx_closed")
            return
        frame.closed = False
        self.store.allocate(frame)
        msg = frame.msg
        if msg.reason is None and self.message_sent(frame):
            t_header = self.t_after(frame, msg.header_end) + self.timing.build_ns
            self.at(t_header, 1, lambda: self.message(frame, t_header))

    def frame_end(self, frame, t):
        if frame.closed:
            return
        msg = frame.msg
        self.count("rx_frames")
        self.count("rx_bytes", frame.wire_len)
        if frame.cut:
            # du_rx counts a frame cut by the closing gate like one refused at
            # its start, whatever its headers and its FCS
            self.count("rx_closed")
        else:
            if frame.status in ("rx_fcs_error", "rx_oversize", "rx_runt"):
                self.count(frame.status)
            if msg.reason is not None and msg.reason != "short":
                self.count(msg.reason)
            elif msg.reason is None:
                self.count("rx_uplane" if msg.plane == PLANE_U else "rx_cplane")
                self.count("rx_sections", self.sections_seen(frame))
                if frame.status in ("rx_truncated", "rx_malformed"):
                    self.count(frame.status)
        if frame.accepted:
            key = (frame.eaxc_index, msg.plane)
            if frame.status is None and self.pending_seq.get(key) == (frame.index, msg.seq_id):
                self.last_seq[key] = msg.seq_id
            self.pending_seq.pop(key, None)
            # the message ended before its last section: the open piece is
            # dropped, and a marker returns the share behind queued pieces
            for port, build in frame.builds.items():
                if build.done:
                    continue
                build.done = True
                if self.open_piece_counted(build, t):
                    self.ports[port].count("tx_flushed" if build.flushed else "tx_bad_frame")
                if build.split_queued:
                    self.ports[port].append(self.make_marker(frame, port, build.air, t), t)
                else:
                    self.release(_Share(frame), t)
        frame.finished = True
        frame.t_finished = t
        self.store.reclaim()

    def record_sent(self, frame, end, cycles=RECORD_CYCLES):
        """Whether the parser's record closed by the bytes before `end` reached dp.

        A DU clock that stops freezes du_rx, so the record reaches dp only if
        RXC made `cycles` more cycles once byte end - 1 was through the MAC's
        FCS delay, four bytes later. Any other cut takes the bytes that reach
        the store.
        """
        if frame.t_cut is None:
            return end <= frame.k_avail
        after = (frame.t_cut - self.t_after(frame, end + 4)) / self.du_byte_ns
        if after >= cycles:
            return True
        if after <= cycles - 1:
            return False
        raise StreamError("frame at %.1f ns: the DU clock stops %.1f byte times after the record"
                          " ending at byte %d, too close to call" % (frame.t, after, end))

    def section_sent(self, frame, sec):
        cycles = RECORD_CYCLES + (LENGTH_CYCLES if frame.msg.plane == PLANE_U else 0)
        return self.record_sent(frame, sec.header_end, cycles)

    def message_sent(self, frame):
        # a C-plane message record leaves at its sectionType byte
        msg = frame.msg
        end = msg.e_offset + 14 if msg.plane == PLANE_C and frame.t_cut else msg.header_end
        return self.record_sent(frame, end)

    def sections_seen(self, frame):
        # rx_sections counts sections received whole
        return sum(1 for s in frame.msg.sections if s.offset + s.length <= frame.k_avail)

    def section_headers_seen(self, frame):
        # the per-eAxC count takes every section header that reached the builder
        return sum(1 for s in frame.msg.sections if self.section_sent(frame, s))

    def message(self, frame, t):
        if frame.flushed:
            return
        cfg = self.cfg
        msg = frame.msg
        index = cfg.eaxc_index(msg.eaxc)
        if index is None:
            self.count("rx_unknown_eaxc")
            return
        frame.eaxc_index = index
        key = (index, msg.plane)
        if key in self.last_seq and self.last_seq[key] == msg.seq_id:
            self.count("rx_duplicate")
            self.count_eaxc(index, "drops")
            return
        self.check_time_edge(t)
        if not self.time_valid(t):
            self.count("rx_time_invalid")
            self.count_eaxc(index, "drops")
            return
        local = self.clock.local(t)
        air = air_time_ns(cfg.numerology, msg.frame_id, msg.subframe, msg.slot, msg.symbol, int(local))
        if air - local > cfg.horizon_units * rm.UNITS_NS:
            self.count("rx_horizon")
            self.count_eaxc(index, "drops")
            return
        if not frame.stored:
            self.count("rx_store_full")
            self.count_eaxc(index, "drops")
            return
        frame.accepted = True
        self.count_eaxc(index, "messages")
        self.count_eaxc(index, "sections", self.section_headers_seen(frame))
        if key in self.last_seq and msg.seq_id != (self.last_seq[key] + 1) & 0xFF:
            self.count("rx_seq_gap")
        self.pending_seq[key] = (frame.index, msg.seq_id)

        candidates = []
        for p, pc in enumerate(cfg.ports):
            entry = pc.filters[index]
            if (entry.enable_c if msg.plane == PLANE_C else entry.enable_u) and self.port_enabled(p, t):
                candidates.append(p)
        frame.count = len(candidates)
        seen = [s for s in msg.sections if self.section_sent(frame, s)]
        last = seen[-1] if seen and seen[-1].offset + seen[-1].length == msg.payload_end else None
        for p in candidates:
            entry = cfg.ports[p].filters[index]
            if entry.full_range():
                self.ports[p].enqueue(self.make_copy(frame, p, air, None), t)
                continue
            build = Build(air)
            frame.builds[p] = build
            self.plan_pieces(frame, p, build, entry, seen, last)
        self.count_sections(frame, candidates, seen)

    def plan_pieces(self, frame, p, build, entry, seen, last):
        """Schedule the closing of each piece. A piece closes at the section
        that carries it SPLIT_SPAN bytes past its first passing section, and
        the last section closes the open piece."""
        passing = []
        first = True
        any_failed = False
        start = None
        for sec in seen:
            passes = section_verdict(entry, sec) == "pass"
            if passes:
                if not passing:
                    start = sec.offset
                passing.append(sec)
            else:
                any_failed = True
            t_sec = self.t_after(frame, sec.header_end) + self.timing.build_ns
            is_last = sec is last
            split = bool(passing) and sec.offset + sec.length - start >= SPLIT_SPAN and not is_last
            self.at(t_sec, 1, lambda t_sec=t_sec, passes=passes:
                    self.section_seen(build, t_sec, passes))
            if not (is_last or split):
                continue
            if not passing:
                event = ("empty", first)
            elif first and not any_failed and is_last:
                event = ("whole", None)
            else:
                event = ("piece", (list(passing), first, is_last, sec.offset))
            self.at(t_sec, 1, lambda t_sec=t_sec, event=event:
                    self.piece_closed(frame, p, build, event, t_sec))
            first = False
            passing = []

    def section_seen(self, build, t, passes):
        if not build.done:
            build.open_sections.append((t, passes))

    def open_piece_counted(self, build, t):
        """Whether the open piece counts as a copy when its message is cut:
        it is the copy's first or holds a passing section already seen."""
        return build.first or any(passes for t_sec, passes in build.open_sections if t_sec <= t)

    def piece_closed(self, frame, p, build, event, t):
        if frame.flushed or build.done:
            return
        port = self.ports[p]
        kind, data = event
        build.open_sections = []
        if kind == "whole" and build.flushed:
            build.done = True
            build.flushed_pieces += 1
            port.count("tx_flushed")
            self.release(_Share(frame), t)
        elif kind == "whole":
            build.done = True
            port.enqueue(self.make_copy(frame, p, build.air, None), t)
        elif kind == "empty":
            build.done = True
            if data:
                port.count("msg_empty")
                self.release(_Share(frame), t)
            elif build.split_queued:
                port.append(self.make_marker(frame, p, build.air, t), t)
            else:
                self.release(_Share(frame), t)
        elif build.flushed:
            # Neither queued nor read. The last piece returns the share as an
            # empty remainder would, behind any piece that was queued.
            _, _, is_last, _ = data
            build.pieces += 1
            build.flushed_pieces += 1
            build.first = False
            port.count("tx_flushed")
            if is_last:
                build.done = True
                if build.split_queued:
                    port.append(self.make_marker(frame, p, build.air, t), t)
                else:
                    self.release(_Share(frame), t)
        else:
            passing, first, is_last, closing = data
            copy = self.make_copy(frame, p, build.air, passing, piece=build.pieces,
                                  first=first, last=is_last, closing=closing)
            build.pieces += 1
            build.first = False
            if is_last:
                build.done = True
            port.enqueue(copy, t, build)

    def count_sections(self, frame, candidates, seen):
        for p in candidates:
            entry = self.cfg.ports[p].filters[frame.eaxc_index]
            if entry.full_range():
                continue
            for sec in seen:
                verdict = section_verdict(entry, sec)
                if verdict == "straddle":
                    self.ports[p].count("sec_straddle")
                elif verdict == "filtered":
                    self.ports[p].count("sec_filtered")

    # -------------------------------------------------------------------------
    # Copy construction
    # -------------------------------------------------------------------------

    def window(self, msg, p, air):
        pc = self.cfg.ports[p]
        open_local = air - pc.win_open[msg.tclass] * rm.UNITS_NS
        close_local = air - pc.win_close[msg.tclass] * rm.UNITS_NS
        return dict(open_local=open_local, close_local=close_local,
                    open_t=self.clock.sim_time(open_local), close_t=self.clock.sim_time(close_local))

    def make_marker(self, frame, p, air, t):
        """A release marker: the last piece of a split copy came out empty or
        found no room, and the marker returns the share behind the pieces.

        While the time is invalid the retimer hands a marker over without a
        window check, and after a tx reset no window can be worked out.
        """
        msg = frame.msg
        if self.time_valid(t):
            window = self.window(msg, p, air)
        else:
            window = dict(open_local=-math.inf, close_local=math.inf, open_t=t, close_t=math.inf)
        marker = Copy(frame=frame, port=p, tclass=msg.tclass, plane=msg.plane, whole=False,
                      data=bytearray(), defined=0, seq_offset=0, egress_eaxc=0, entries=2,
                      fifo_words=0, read_words=0, marker=True, **window)
        return marker

    def make_copy(self, frame, p, air, passing, piece=0, first=True, last=True, closing=0):
        cfg = self.cfg
        msg = frame.msg
        pc = cfg.ports[p]
        entry = pc.filters[frame.eaxc_index]
        data = frame.data
        whole = passing is None
        e = msg.e_offset
        if whole:
            if frame.status is None and not frame.aborted:
                announced = len(data)
            else:
                announced = max(60, msg.payload_end)
            body = bytearray(data[:announced]) + bytearray(max(0, announced - len(data)))
            defined = min(announced, frame.k_avail, len(data))
            extents = 1
            read_words = -(-announced // 8)
            runs = [(0, announced)]
        else:
            body = bytearray(data[:msg.sections_start])
            # extents are maximal runs of copied bytes, so a passing first
            # section joins the header's run
            runs = [(0, msg.sections_start)]
            for sec in passing:
                body += data[sec.offset:sec.offset + sec.length]
                run_offset, run_length = runs[-1]
                if sec.offset == run_offset + run_length:
                    runs[-1] = (run_offset, run_length + sec.length)
                else:
                    runs.append((sec.offset, sec.length))
            extents = len(runs)
            size = len(body)
            body[e + 2:e + 4] = (size - e - 4).to_bytes(2, "big")
            if msg.plane == PLANE_C:
                body[e + 12] = len(passing)
            # The first piece runs past its frame's status: it cannot start
            # before its closing section's header, and the status reaches the
            # MAC 78.9 bytes after the frame's last FCS byte, or 22.5 bytes
            # after the piece's last data word.
            wire = max(size, 60)
            floor = lead = None
            if first:
                floor = max(wire, min(size + TRAIL_LEAD, MAX_WIRE))
                lead = max(wire, size + TRAIL_LEAD,
                           max(60, msg.payload_end) + STATUS_LEAD - closing)
                wire = min(lead, MAX_WIRE)
            body += bytearray(wire - size)
            defined = len(body)
            read_words = -(-size // 8) + extents
        body[0:6] = pc.da.to_bytes(6, "big")
        body[6:12] = pc.sa.to_bytes(6, "big")
        if msg.vlan:
            tci = int.from_bytes(body[14:16], "big") & 0xF000 | pc.vlan_id
            body[14:16] = tci.to_bytes(2, "big")
        body[e + 4:e + 6] = entry.egress_eaxc.to_bytes(2, "big")
        copy = Copy(
            frame=frame, port=p, tclass=msg.tclass, plane=msg.plane, whole=whole, data=body,
            defined=defined, seq_offset=e + 6, egress_eaxc=entry.egress_eaxc,
            entries=1 if whole else 2 + extents,
            fifo_words=2 + read_words if whole else 3 + read_words, read_words=read_words,
            runs=runs, piece=piece, first_piece=first, keep_share=not last,
            payload_end=None if whole or not first else size, floor=None if whole else floor,
            lead=None if whole else lead, size=None if whole else size,
            **self.window(msg, p, air))
        copy.dur = (8 + len(body) + 4) * self.tx_byte_ns
        build, start = self.timing.build_ns, self.timing.start_ns
        received = frame.k_avail if frame.aborted else len(data)
        if whole or first:
            # start threshold: min(L, 64 + 24 x E) bytes of the copy
            need = min(START_THRESHOLD if whole else 64 + 24 * extents,
                       len(body) if whole else size)
            end = ingress_end(runs, need)
            if end > received:
                copy.t_ready = frame.t_status
            else:
                copy.t_ready = self.t_after(frame, end) + build + start
        else:
            copy.t_ready = self.t_after(frame, frame.wire_len) + build + start
        self.copies[copy.key] = copy
        return copy

    # -------------------------------------------------------------------------
    # End of run
    # -------------------------------------------------------------------------

    def finish(self):
        self.store_empty = self.store.empty
        self.time_valid_at_end = self.time_valid(self.end_time)


def ingress_end(runs, need):
    """Ingress offset just past the first `need` bytes of a copy made of runs."""
    for offset, length in runs:
        if need <= length:
            return offset + need
        need -= length
    offset, length = runs[-1]
    return offset + length


class _Share:
    """A port's share of a frame with no copy behind it."""

    def __init__(self, frame):
        self.frame = frame


def section_verdict(entry, sec):
    if not entry.section_lo <= sec.section_id <= entry.section_hi:
        return "filtered"
    last = sec.start_prb + sec.num_prb - 1
    if sec.start_prb >= entry.prb_lo and last <= entry.prb_hi:
        return "pass"
    if last < entry.prb_lo or sec.start_prb > entry.prb_hi:
        return "filtered"
    return "straddle"


# =============================================================================
# Both runs and the expect file
# =============================================================================

@dataclass
class Prediction:
    expect: Expect
    fast: Run
    slow: Run
    marginal: list = field(default_factory=list)
    ranges: list = field(default_factory=list)

    @property
    def store_empty(self):
        return self.fast.store_empty and self.slow.store_empty


def race_bounds(run):
    """Counter bounds of a run when every copy that raced its bad status may go either way."""
    bounds = {addr: [value, value] for addr, value in run.counters.items()}
    for copy in run.races:
        sent = copy.fate == "sent"
        launch = {"tx_frames": 1, "tx_bytes": len(copy.data) + 4, "tx_inverted_fcs": 1,
                  "tx_underrun": int(copy.frame.aborted and not copy.frame.soft_abort),
                  "tx_bad_frame": -1}
        for name, amount in launch.items():
            addr = rm.tx_counter_addr(copy.port, name)
            if sent:
                bounds[addr][0 if amount > 0 else 1] -= amount
            else:
                bounds[addr][1 if amount > 0 else 0] += amount
    return bounds


def fate_sums(runs, counters):
    """(addrs, lo, hi) of each port whose fate counters hold a range, over the
    exact counters of the runs. A copy that races its bad status only moves
    between tx_frames and tx_bad_frame, so the sum of a run is exact."""
    sums = []
    for port in range(rm.NUM_PORTS):
        addrs = tuple(rm.tx_counter_addr(port, name) for name in FATE_COUNTERS)
        if all(counters[addr][0] == counters[addr][1] for addr in addrs):
            continue
        totals = [sum(run.counters[addr] for addr in addrs) for run in runs]
        sums.append((addrs, min(totals), max(totals)))
    return sums


def address_registers(pc):
    """Register values of a port's addresses and VLAN ID, by register offset."""
    return {rm.PR_DA_HI: pc.da >> 32, rm.PR_DA_LO: pc.da & 0xFFFFFFFF,
            rm.PR_SA_HI: pc.sa >> 32, rm.PR_SA_LO: pc.sa & 0xFFFFFFFF,
            rm.PR_VLAN: pc.vlan_id}


def address_fields(data):
    """(register offset, value) of each address field and the VLAN ID a copy carries."""
    fields = []
    for offset, (first, width) in ADDRESS_FIELDS.items():
        if offset == rm.PR_VLAN and int.from_bytes(data[12:14], "big") != TPID:
            continue
        fields.append((offset, int.from_bytes(data[first:first + width], "big") & ADDRESS_MASKS[offset]))
    return fields


def set_address_fields(data, values):
    for offset, (first, width) in ADDRESS_FIELDS.items():
        if offset == rm.PR_VLAN:
            if int.from_bytes(data[12:14], "big") != TPID:
                continue
            tci = int.from_bytes(data[14:16], "big") & 0xF000 | values[offset]
            data[14:16] = tci.to_bytes(2, "big")
        else:
            data[first:first + width] = values[offset].to_bytes(width, "big")


def unsettled_digits(text, data, offsets):
    """Writes x for the digits of each unsettled field. PCP and DEI stay."""
    for offset in offsets:
        first, width = ADDRESS_FIELDS[offset]
        if offset == rm.PR_VLAN:
            if int.from_bytes(data[12:14], "big") != TPID:
                continue
            text[first] = text[first][0] + "x"
            text[first + 1] = "xx"
        else:
            for index in range(first, first + width):
                text[index] = "xx"


def settled(copy):
    """Bytes of a sent copy with a defined value, its padding left out."""
    return copy.defined if copy.size is None else min(copy.defined, copy.size)


def pattern_of(copy, padded=False):
    data = bytearray(copy.data)
    data[copy.seq_offset] = copy.seq if copy.seq is not None else 0
    if padded:
        text = ["%02x" % value for value in data[:copy.payload_end]]
        unsettled_digits(text, data, copy.unsettled)
        return "".join(text)
    text = []
    for index, value in enumerate(data):
        text.append("xx" if index >= copy.defined and index != copy.seq_offset else "%02x" % value)
    unsettled_digits(text, data, copy.unsettled)
    if copy.defined >= len(data) and not copy.unsettled:
        text.append(fcs_bytes(bytes(data), inverted=copy.inverted).hex())
    else:
        text.append("xx" * 4)
    return "".join(text)


def padded_range(sent):
    """Shortest and longest wire length, without FCS, of a padded first piece.

    The longest is its padding counted from the closing section, capped at
    the largest frame. The shortest takes off the longest wait from the
    hand-off to the launch of either run, with a margin, since the header
    reaches the MAC after the hand-off. A run that found the status final at
    the read sent the piece unpadded.
    """
    padded = [c for c in sent if c.payload_end is not None]
    if not padded:
        return None
    copy = padded[0]
    longest = max(len(c.data) for c in sent)
    waited = max(c.t_start for c in sent) - min(c.t_handoff for c in sent) + PAD_MARGIN_NS
    tx_byte_ns = copy.dur / (8 + len(copy.data) + 4)
    shortest = max(copy.floor, min(len(copy.data), copy.lead - math.ceil(waited / tx_byte_ns)))
    return min([shortest] + [len(c.data) for c in sent if c.payload_end is None]), longest


def expect_copy(sent, marginal):
    """Expect line of a copy from its launches in the runs that sent it."""
    copy = sent[0]
    wire_range = padded_range(sent)
    if wire_range is not None and wire_range[0] == wire_range[1]:
        wire_range = None
    if wire_range is not None and copy.payload_end is None:
        copy = sent[1]
    return ExpectCopy(copy.port, copy.tclass, copy.open_t, copy.close_t,
                      "inverted" if copy.inverted else "good", marginal,
                      pattern_of(copy, wire_range is not None), wire_range)


def run_model(stream, shorten_gap=True):
    """Run the stream with both timings and return the Prediction."""
    fast = Run(stream, FAST, shorten_gap).run()
    slow = Run(stream, SLOW, shorten_gap).run()
    expect = Expect()
    marginal = []
    rows = []
    bounds = [race_bounds(run) for run in (fast, slow)]
    slack = [{}, {}]
    keys = set(fast.copies) | set(slow.copies)
    for key in keys:
        a, b = fast.copies.get(key), slow.copies.get(key)
        sent = [c for c in (a, b) if c is not None and c.fate == "sent"]
        if not sent:
            continue
        unsettled = frozenset().union(*(c.unsettled for c in sent))
        if len(sent) == 2:
            unsettled |= {offset for (offset, x), (_, y) in zip(address_fields(a.data),
                                                                 address_fields(b.data)) if x != y}
        for c in sent:
            c.unsettled = unsettled
        agree = (a is not None and b is not None and a.fate == b.fate == "sent"
                 and a.inverted == b.inverted and settled(a) == settled(b)
                 and a not in fast.races and b not in slow.races)
        copy = sent[0]
        if not agree:
            marginal.append(key)
        line = expect_copy(sent, not agree)
        rows.append((copy.port, copy.t_start, key, line))
        if line.wire_range is not None:
            # The port's byte count takes any length of the range. A run that
            # sent the piece unpadded is counted at the longest as well.
            lo, hi = line.wire_range
            addr = rm.tx_counter_addr(copy.port, "tx_bytes")
            for run, run_bounds, run_slack in zip((fast, slow), bounds, slack):
                sent_here = run.copies.get(key)
                if sent_here is not None and sent_here.fate == "sent":
                    run_bounds[addr][0] += hi - len(sent_here.data)
                    run_bounds[addr][1] += hi - len(sent_here.data)
                    run_slack[addr] = run_slack.get(addr, 0) + hi - lo
    rows.sort(key=lambda row: (row[0], row[1], row[2]))
    expect.copies = [row[3] for row in rows]
    ranges = []
    for addr in rm.all_counter_addrs():
        lo = min(b[addr][0] for b in bounds)
        hi = max(b[addr][1] for b in bounds)
        if lo != hi:
            ranges.append(addr)
        # the byte count of padded first pieces is a range without being a close call
        lo = min(b[addr][0] - run_slack.get(addr, 0) for b, run_slack in zip(bounds, slack))
        expect.counters[addr] = (lo, hi)
    expect.sums = fate_sums((fast, slow), expect.counters)
    if fast.reads != slow.reads:
        raise StreamError("read items predicted differently by the two runs")
    expect.reads = list(fast.reads)
    if sorted(fast.bit_reads) != sorted(slow.bit_reads):
        raise StreamError("STATUS reads predicted differently by the two runs")
    expect.bit_reads = sorted(fast.bit_reads)
    status_mask = 1 << rm.STAT_STORE_EMPTY | 1 << rm.STAT_TIME_VALID
    if fast.store_empty == slow.store_empty and fast.time_valid_at_end == slow.time_valid_at_end:
        value = int(fast.store_empty) << rm.STAT_STORE_EMPTY | int(fast.time_valid_at_end) << rm.STAT_TIME_VALID
        expect.registers.append((rm.REG_STATUS, status_mask, value))
    return Prediction(expect, fast, slow, marginal, ranges)
