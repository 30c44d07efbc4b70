# Full-Rate and Full-Size Streams in Verilator

## 1. Run

`make fullrate` builds the top-level testbench (tests/top/tb_top.sv, Verilator
5.046, `--binary --timing -DSIM`, the whole design of commit fa5b3e4), writes the
two full-size streams with `tools/gen_streams.py --full` into the build folder,
and runs them and the committed `min_flood_lifetime` stream side by side. Each
capture is compared with the reference model by `tools/check_capture.py`: every
copy's bytes (sequence ID masked and checked as a run per egress eAxC and plane),
its launch inside its window narrowed by the guard band, its FCS, and every
counter and STATUS read back over SPI. Wall time for the three was 3 min 54 s.

## 2. Results

| Stream | Traffic | Checks | Result | Wall time |
|---|---|---:|---|---:|
| full_rate_5ms | 638 frames, 5.06 ms at line rate, every port takes every section | 6,638 | pass | 48 s |
| du_fast_ref_slow_long | DU clock +100 ppm, reference -100 ppm, 24 ms | 19,748 | pass | 177 s |
| min_flood_lifetime | 975 minimum frames held at the lifetime limit, then held partial copies | 9,988 | **fail, 390** | 16 s |

In full_rate_5ms every port's bytes match the prediction, no copy is late
(`tx_late` and `late_queue` read 0 on every port, as predicted), and STATUS reads
0x00000090 at the end, so the time is valid and the store is empty. In
du_fast_ref_slow_long the gap shortening keeps every port abreast of a DU 200 ppm
faster than the local reference; the model's run without shortening drops copies
from 21.3 ms on.

## 3. The failing stream

min_flood_lifetime fails on every port the same way:

```
FAIL counter port0.tx_frames (1040) reads 967, predicted 973
FAIL counter port0.tx_late (1042) reads 6, predicted 0
FAIL port 0 class 2: copy 748 at 1140849.0 ns: bytes differ at offsets 25
```

The stream holds four partial copies of about 90 extents each to fill the queues.
Each takes about 18 µs to read, because every extent waits up to 12 dp cycles for
its bank's slot in the fixed schedule, and the read engine of a port reads one copy
at a time. Two of them launch at 1,112,785 ns and 1,131,217 ns, inside the window
of the last ten minimum-size flood copies, which then start only at 1,137,377 ns;
four leave before the window closes at 1,140,200 ns and six are discarded late.
The reference model times a copy's read at line rate and does not account for the
schedule wait per extent, so it predicts all ten on time. The queue-full drops the
stream was built for (20, two per port) and the empty store at the end match the
prediction. This is listed as a known issue: the model needs the read time of a
partial copy, and the stream's held copies should not share a window with on-time
flood copies.

## 4. Re-run at aa5ec24

`make fullrate` was run again at aa5ec24, after the configuration mirror, the
reset fixes and the per-port reset copies, from a clean worktree. The result is
unchanged:

```
PASS full_rate_5ms: checker 6638 passed, 0 failed, 68 s
PASS du_fast_ref_slow_long: checker 19748 passed, 0 failed, 207 s
known failure min_flood_lifetime: six flood copies per port leave late behind held partial copies that the model times too fast (design review D1)
```

## 5. Not run

The 5 ms stream with filtered ports, resets in mid-traffic at full size, and a
simulated PPS interval of a whole second.
