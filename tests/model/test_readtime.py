# =============================================================================
# test_readtime.py : read engine timing against worked cases
# =============================================================================

import random

import pytest

from fhref import readtime as rt
from fhref.readtime import run_words, simulate, word_bound


# =============================================================================
# Worked cases at schedule phase 0
# =============================================================================

# At phase 0 the engine is offered bank b in cycles 3b mod 12. The metadata
# word (bank 0) is issued at cycle 12, returns at 19, and the header is
# written in cycle 21 and reaches the FIFO at 23. Data word k is in bank
# (k + 1) mod 4, is queued one cycle after the previous, issued at the first
# offer of its bank two cycles after it was queued, returns into the reorder
# buffer eight cycles after the issue and reaches the FIFO two cycles after
# it leaves the buffer.

def test_whole_copy_of_eight_words():
    # Words 0 to 7 are queued in cycles 22 to 29. The offer of bank 0 at 24
    # comes before word 3 is queued, so word 0 waits for bank 1 at 27 and the
    # rest follow every three cycles.
    time = simulate(run_words([(0, 60)]), partial=False, phase=0)
    assert time.header == 23
    assert time.words == (37, 40, 43, 46, 49, 52, 55, 58)
    assert time.trailer is None
    assert time.release == 58
    assert time.free == 62


def test_crowded_bank_one_word_per_round():
    # Four one-word runs, all in bank 1 (data words 0, 4, 8 and 12). The
    # shape entry comes at 7, so the metadata word waits for bank 0 at 12
    # here as well. Each run is queued after its entry arrives (every four
    # cycles), and each word waits for the next offer of bank 1: 27, 39, 51
    # and 63.
    time = simulate(run_words([(0, 8), (32, 8), (64, 8), (96, 8)]), partial=True, phase=0)
    assert time.header == 23
    assert time.words == (37, 49, 61, 73)
    assert [b - a for a, b in zip(time.words, time.words[1:])] == [12, 12, 12]
    assert time.release == 73


def test_slice_holds_two_extents_ahead():
    # Four one-word runs of consecutive words, then word 5. The slice takes
    # the extent entries at 10 and 14 and then holds both until the engine
    # takes the first at 22, after its header. The engine takes an entry
    # every second cycle (22, 24, 26, 28) while the queue delivers one every
    # four, so words 0 to 3 are queued at 23, 25, 27 and 29 and leave at the
    # pace of their banks. The last entry reaches the slice at 31 and word 5
    # is queued at 33.
    time = simulate(run_words([(0, 8), (8, 8), (16, 8), (24, 8), (40, 8)]), partial=True, phase=0)
    assert time.header == 23
    assert time.words == (37, 40, 43, 46, 52)
    assert time.release == 52


def test_look_ahead_reads_a_later_bank_first():
    # Words 0 (bank 1), 4 (bank 1) and 6 (bank 3), queued at 23, 27 and 31.
    # Word 6 is issued at bank 3's offer at 33, before word 4 at 39, and
    # waits in the reorder buffer, so it follows word 4 by one cycle.
    time = simulate(run_words([(0, 8), (32, 8), (48, 8)]), partial=True, phase=0)
    assert time.words == (37, 49, 50)


@pytest.mark.parametrize("first", [38, 40])
def test_read_behind_the_writer(first):
    # The writer passes word k at first + 6k. Word 0 misses bank 1 at 39 even
    # when queued at 38, because the request is decided in that cycle from
    # the counts before it, so it waits for 51, word 1 for bank 2 at 54 and
    # word 2 for bank 3 at 57.
    ready = [first + 6 * k for k in range(rt.LAST_WORD + 1)]
    time = simulate(run_words([(0, 24)]), partial=False, phase=0, ready=ready)
    assert time.words == (61, 64, 67)
    assert time.release == 67


def test_pending_copy_rereads_metadata_for_its_trailer():
    # As above, with the frame finished at 60. The last data word was issued
    # at 57, so the metadata word is asked for from 62 and read at bank 0's
    # offer at 72. It returns at 79 and the trailer is written at 80.
    ready = [40 + 6 * k for k in range(rt.LAST_WORD + 1)]
    time = simulate(run_words([(0, 24)]), partial=False, phase=0, ready=ready, finish=60)
    assert time.words == (61, 64, 67)
    assert time.trailer == 82
    assert time.release == 81
    assert time.ready(11) == 82


def test_runs_to_words():
    assert run_words([(0, 34), (42, 8), (58, 8)]) == ((0, 1, 2, 3, 4), (5, 6), (7, 8))
    assert run_words([(0, 1518)])[0][-1] == 189
    assert run_words([(1500, 100)])[0][-1] == rt.LAST_WORD


def test_phases_cover_every_bank_of_the_metadata_word():
    # Moving the metadata word by one bank is the same as three cycles of phase
    times = rt.read_times([(0, 100)], False)
    assert len(times) == rt.SCHEDULE_SLOTS
    assert max(t.header for t in times) - min(t.header for t in times) == rt.SCHEDULE_SLOTS - 1


# =============================================================================
# Bounds stated in the specification
# =============================================================================

def random_runs(rng):
    runs = [(0, rng.choice([26, 30, 34]))]
    offset = runs[0][1]
    small, large = rng.choice([(7, 8), (7, 30), (8, 200), (16, 60)])
    gap_small, gap_large = rng.choice([(7, 8), (24, 25), (7, 100), (8, 40)])
    while True:
        offset += rng.randint(gap_small, gap_large)
        length = rng.randint(small, large)
        if offset + length > 1518:
            return runs
        runs.append((offset, length))
        offset += length


@pytest.mark.parametrize("seed", range(4))
def test_every_extent_within_its_rounds(seed):
    # Each extent of k words adds at most 12 x ceil(k / 4) cycles, and the
    # pipeline from queue to FIFO adds 14, whatever the phase
    rng = random.Random(seed)
    for _ in range(60):
        extents = run_words(random_runs(rng))
        for phase in range(rt.SCHEDULE_SLOTS):
            time = simulate(extents, True, phase)
            done = 0
            for index in range(len(extents)):
                done += len(extents[index])
                bound = time.header + word_bound(extents[:index + 1]) + 14
                assert time.words[done - 1] <= bound


def test_longest_read():
    # A whole maximum frame: 190 words at one per three cycles after the
    # metadata read, below the 6.9 us of the specification at every phase
    times = rt.read_times([(0, 1518)], False)
    assert max(t.release for t in times) * rt.CYCLE_NS < 6900
    assert min(t.words[-1] - t.words[0] for t in times) == 3 * 189


def test_crowded_copy_reads_at_a_quarter_of_the_rate():
    # 45 one-word runs of 8 bytes every 32 bytes, all in one bank
    runs = [(0, 32)] + [(32 * i, 8) for i in range(2, 47)]
    for time in rt.read_times(runs, True):
        gaps = [b - a for a, b in zip(time.words[4:], time.words[5:])]
        assert set(gaps) == {12}
