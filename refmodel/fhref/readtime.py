# =============================================================================
# readtime.py : read time of one copy by its port's read engine
# =============================================================================
"""Cycle-level timing of the read engine's word path.

The engine reads the metadata word at its slot for the word's bank, writes the
header, then turns the copy's runs into store words one per cycle. Queue
entries reach it through a two-entry hand-over slice. A word waits in its
bank's queue for the engine's next slot of that bank, and a reorder buffer puts
the returned words back in address order before the port FIFO. The schedule phase at hand-off is often unknown to the event model, so
read_times gives the outcome for every phase.
"""

from collections import deque
from dataclasses import dataclass
from functools import lru_cache

CYCLE_NS = 1000 / 90
SCHEDULE_SLOTS = 12
SLOT_CYCLES = 3
NUM_BANKS = 4
WINDOW = 16                 # words between generation and the port FIFO
BANK_DEPTH = 4              # words waiting per bank
LAST_WORD = 190             # highest data word index of a frame
READ_LATENCY = 7            # issue to the return into the reorder buffer
SHAPE_AT = 7                # shape entry at the engine, cycles after the head
ENTRY_CYCLES = 4            # queue entry to the next one
SLICE_ENTRIES = 2           # entries held between the queue and the engine
FIFO_DELAY = 2              # reorder buffer or header register to the port FIFO
TAKE_CYCLES = 3             # engine idle to the next head entry at the engine


@dataclass(frozen=True)
class ReadTime:
    """Cycles after hand-off, the head entry taken in cycle 0."""
    header: int             # header word in the port FIFO
    words: tuple            # each data word in the port FIFO, in copy order
    trailer: int            # trailer in the port FIFO, or None without one
    release: int            # share released
    free: int               # next head entry taken, at the earliest

    def ready(self, count):
        """The copy has `count` data words in the FIFO, or is complete."""
        if count <= len(self.words):
            return self.words[count - 1] if count > 0 else self.header
        return self.trailer if self.trailer is not None else self.words[-1]


def run_words(runs):
    """Data word indices of each run, in copy order."""
    extents = []
    for offset, length in runs:
        first = offset // 8
        last = min((offset + length - 1) // 8, LAST_WORD)
        extents.append(tuple(range(first, last + 1)))
    return tuple(extents)


def simulate(extents, partial, phase, ready=None, finish=None):
    """One read at schedule phase `phase` (0 to 11).

    The metadata word is in bank 0 and data word k in bank (k + 1) mod 4; a
    different bank of the metadata word is the same as another phase. ready[k]
    is the first cycle the writer has passed data word k (None when the frame
    is complete), finish the first cycle the frame counts as finished (None
    when its status was final at the first read).
    """
    def offer_bank(c):
        if (c + phase) % SLOT_CYCLES:
            return None
        return (c + phase) % SCHEDULE_SLOTS // SLOT_CYCLES

    def meta_issue(first):
        c = first
        while offer_bank(c) != 0:
            c += 1
        return c

    # metadata read, decided as the head or the shape is taken, header
    issue = meta_issue((SHAPE_AT if partial else 0) + 1)
    room = issue + READ_LATENCY + 2
    header = room + FIFO_DELAY

    queues = [[] for _ in range(NUM_BANKS)]   # (word, tag, pushed), oldest first
    pushed = [0] * NUM_BANKS                  # per bank, pushes before this cycle
    popped = [0] * NUM_BANKS
    issued_at = {}                            # tag -> issue cycle
    retired = []
    generated = 0
    order = [w for extent in extents for w in extent]
    total = len(order)

    # Extent entries pass a two-entry slice. The queue offers the next entry
    # ENTRY_CYCLES after the slice took the previous one, the slice takes it
    # while it holds fewer than two, and the engine sees it a cycle later.
    in_slice = deque()                        # cycles the slice took its entries
    offered = 0
    offer_at = SHAPE_AT - 1 + ENTRY_CYCLES

    def slice_take(c, held_before):
        nonlocal offered, offer_at
        if partial and offered < len(extents) and offer_at <= c and held_before < SLICE_ENTRIES:
            in_slice.append(c)
            offered += 1
            offer_at = c + ENTRY_CYCLES

    for c in range(offer_at, room + 1):
        slice_take(c, len(in_slice))

    extent = 0
    index = 0
    state = "EXTENT" if partial else "DATA"
    last_pop = -1
    last_generate = -1
    c = room + 1
    while True:
        held_before = len(in_slice)

        # retire in order, one word a cycle
        if len(retired) < generated:
            tag = len(retired)
            if tag in issued_at and issued_at[tag] + READ_LATENCY + 1 <= c:
                retired.append(c)

        # issue the oldest queued word of the offered bank
        bank = offer_bank(c)
        pop = None
        if bank is not None and queues[bank] and queues[bank][0][2] <= c - 2:
            pop = bank

        # generate
        push = False
        if state == "EXTENT":
            if in_slice and in_slice[0] < c:
                in_slice.popleft()
                state = "DATA"
        elif state == "DATA":
            word = extents[extent][index]
            bank = (word + 1) % NUM_BANKS
            held = generated - len(retired) + (1 if retired and retired[-1] == c else 0)
            if (held < WINDOW and pushed[bank] - popped[bank] < BANK_DEPTH
                    and (ready is None or ready[word] <= c)):
                queues[bank].append((word, generated, c))
                push = bank
                generated += 1
                last_generate = c
                index += 1
                if index == len(extents[extent]):
                    extent += 1
                    index = 0
                    state = "EXTENT" if extent < len(extents) else "DONE"

        if pop is not None:
            _, tag, _ = queues[pop].pop(0)
            issued_at[tag] = c
            popped[pop] += 1
            last_pop = c
        if push is not False:
            pushed[push] += 1
        slice_take(c, held_before)

        c += 1
        if state == "DONE" and len(retired) == total:
            break
        if c > room + 20000:
            raise AssertionError("read did not end")

    words = tuple(r + FIFO_DELAY for r in retired)
    last_retire = retired[-1] if retired else room
    if finish is None:
        release = last_retire + 2
        return ReadTime(header, words, None, release, release + 1 + TAKE_CYCLES)

    # re-read of the metadata word once the frame is finished and every data
    # word has been issued, then the trailer behind the last data word
    quiet = max(last_pop + 2, last_generate + 2, finish)
    reissue = meta_issue(quiet + 2)
    trailer_cycle = max(reissue + READ_LATENCY + 1, last_retire + 1)
    return ReadTime(header, words, trailer_cycle + FIFO_DELAY, trailer_cycle + 1,
                    trailer_cycle + 2 + TAKE_CYCLES)


@lru_cache(maxsize=4096)
def _times(extents, partial, ready, finish):
    return tuple(simulate(extents, partial, phase, ready, finish) for phase in range(SCHEDULE_SLOTS))


def read_times(runs, partial, ready=None, finish=None):
    """ReadTime of a copy given by its byte runs, for each schedule phase."""
    return _times(run_words(runs), partial, None if ready is None else tuple(ready), finish)


def word_bound(extents):
    """Cycles from the header to the last data word issued, at worst.

    Once every earlier word has been issued, an extent of k words is issued
    within one round of the four banks per group of four of its words, so
    12 x ceil(k / 4) cycles, whatever the look-ahead holds.
    """
    return sum(SCHEDULE_SLOTS * -(-len(extent) // NUM_BANKS) for extent in extents)
