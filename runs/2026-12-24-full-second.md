# Time-Base Streams with the Real Second on the RTL of feb9817

## 1. Run

The four top-level streams that need measured PPS intervals run in CI with a
second shortened to 10 ms. `make fullsecond` writes them again with the real
second of 125,000,000 tx cycles and runs them side by side, each checked
against the reference model by tools/check_capture.py. The last full-length
runs were on ba8f536 (runs/2026-12-21-full-second.md), before the size
reductions and the RTL mends that followed. This run used the testbench and
RTL of d032269, whose RTL is that of feb9817 and unchanged through the end of
this record's commits. The command was

    make fullsecond

with Verilator 5.046 (`--binary --timing -DSIM`), four runs at once, beside
CI runs for the first three hours.

## 2. Results

| Stream | Simulated | Wall time | Result |
|---|---:|---:|---|
| time_step_full | 1.000 s | 9,319 s | pass, 498 checks |
| timebase_pps_glitch_full | 1.000 s | 9,365 s | pass, 338 checks |
| pps_loss_full | 2.001 s | 19,549 s | pass, 498 checks |
| tx_reset_need_sec_full | 2.000 s | 19,959 s | pass, 488 checks |

```
PASS time_step_full: checker 498 passed, 0 failed, 9319 s
PASS timebase_pps_glitch_full: checker 338 passed, 0 failed, 9365 s
PASS pps_loss_full: checker 498 passed, 0 failed, 19549 s
PASS tx_reset_need_sec_full: checker 488 passed, 0 failed, 19959 s
0 known failures, listed in tests/top/known_failures.txt
4 passed, 0 failed
```

All four pass, the two one-second streams in about 2.6 hours and the two
two-second streams in about 5.5 hours.

## 3. Not run

The streams were not repeated with a random start. The testbench of d032269
predates the write guard and tally of later commits, neither of which these
streams use beyond the tally's verdict.
