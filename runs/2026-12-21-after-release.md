# Verification After Release 1.0, e96ba8f to 53682e1

## 1. Runs

The runs below check the sources after release 1.0: the hand-over slice, local
control and filter path (bf4fb5e to bce59ca), the directed cases of tests 7 to
11 (c99c09e) and the control-set setting of synthesis (9f17c9c). They went on
one machine of 15 cores beside place-and-route runs (load 8 to 21), so wall
times compare only roughly.

| Run | Commit | Command | Result |
|---|---|---|---|
| Four-state run (Icarus) | e96ba8f | `make tb-x` | passes for 200 µs; four planted faults caught |
| Out-of-context timing, seed 1 | a74a1c2 | `make ooc` | fh_portpath meets; fh_store 118.98 MHz misses 120 |
| CI, clean clone, empty HOME | ef57142 | `.ci/run` | 17 of 17 stages pass in 19 min 43 s |
| Full rate, ppm and lifetime flood | ef57142 | `make fullrate TB_JOBS=3` | 3 of 3 pass |
| Selective-latency sweep | ef57142 | `make latency-sweep TB_JOBS=3` | fails as listed: worst 11.363 µs, 5 of 145 frames above 10 µs |
| Line coverage | ef57142 | `make coverage COV_JOBS=4` | 95.2 % (3,797 of 3,987 lines) |
| Equivalence with 4e76c95 | 6ec8265 | `make equiv` | 7 units pass, fh_cfg_mirror and fh_cfg_sync differ |
| CI, clean clone, empty HOME | d9a24bf | `.ci/run` | 17 of 17 stages pass in 19 min 36 s |
| CI, clean clone, empty HOME | 53682e1 | `.ci/run` | 17 of 17 stages pass in 19 min 15 s |

The first CI run of ef57142 was made with Debian's python3 first on PATH and
failed at once, because that Python refuses `pip install` (externally
managed). `.ci/run` now takes the distribution's pytest in that case, and the
model and tool tests were seen to pass under that Python. The runs above use
the machine's usual PATH with an empty HOME.

## 2. Report Lines

```
46 passed, 0 failed
3 known failures, listed in tests/top/known_failures.txt
PASS min_flood_lifetime: checker 10058 passed, 0 failed, 23 s
PASS full_rate_5ms: checker 6638 passed, 0 failed, 59 s
PASS du_fast_ref_slow_long: checker 19748 passed, 0 failed, 208 s
5 of 145 frames have a section above 10000 ns
PASS line coverage 3797 of 3987 RTL lines, 95.2 %, required 90 %
FAIL fh_cfg_mirror counterexample at step 16 (reset 3 cycles of each clock), outputs dst_update
FAIL fh_cfg_sync counterexample at step 16 (reset 3 cycles of each clock), outputs dst_update
PASS fh_reg_bridge depth 28 in 485 s
equiv: 7 passed, 2 failed against 4e76c95
=== fh_store
clk                                    118.98     120.00   FAIL
=== fh_portpath
clk                                    123.32     120.00    met
```

The two equivalence failures are the one-cycle later destination update of
76c2fc2, which takes a commit into a waiting flag before the toggle; the unit
testbenches of both pass. The third known failure of the top-level testbench
is split_reading_time_step (design review S18).

## 3. Not Done or Not Checked

- The smoke test on the netlist ran on the control-set netlist (9f17c9c), not
  on a later commit; the RTL did not change after it.
- `make tb-selftest` and `make model` were not repeated after the release.
