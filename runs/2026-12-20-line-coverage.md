# Line Coverage of the RTL by the Top-Level Testbench

## 1. Run

The `coverage` target builds the top-level testbench over the RTL with the flags
of the `tb` build and Verilator 5.046's `--coverage-line`, runs every CI case
(the ten named in tests/top/top.mk and those of tests/top/ci_cases.txt) eight at
a time with one coverage file per case, merges the files with
`verilator_coverage` and writes an annotated tree with a per-file summary. The
command is `make coverage`.

It was run on two commits from a clean worktree. At 5b84c67, with twenty CI
cases, the total was 3,303 of 3,686 lines (89.6 %), below the required 90 %, and
the target failed. The register-port checks added at 885c8f8 (history read-out,
MDIO, PHY control and interrupts, two cases) raised it above the target. Every
case passed its own checks in both runs.

```
total                          3686     3418     268   92.7      105         69           64
simulation-only lines included: 3482 of 3755, 92.7 %
PASS line coverage 3418 of 3686 RTL lines, 92.7 %, required 90 %
```

A third run at 65359f6, after the reset copies and with the ingress_toggle case
(23 cases), gave 3,440 of 3,708 lines (92.8 %). The new lines are the registered
reset copies and the parser's second tag flag, all covered.

The files that changed most are listed below. The first column comes from the
first run of the target, on the working tree of 12639a5 with the reset and
receive fixes not yet committed (3,301 of 3,684 lines).

| File | before the register checks | 885c8f8 |
|---|---|---|
| fh_history_reader.sv | 24 of 66 | 59 of 66 |
| fh_mdio.sv | 9 of 31 | 31 of 31 |
| fh_regfile.sv | 271 of 332 | 325 of 332 |
| fh_reg_bridge.sv | 51 of 63 | 55 of 63 |
| total | 3,301 of 3,684 (89.6 %) | 3,418 of 3,686 (92.7 %) |

## 2. What Is Counted

Only lines that carry a Verilator coverage point are counted. These are the
lines of procedural blocks and of functions, and continuous assignments with a
conditional operator. Declarations, plain assignments and instance connections
carry none, so fh_txport.sv has a single counted line. A line counts as covered
when any point on it ran at least once in any instance. The 114 lines marked `~`
in the annotated files ran, but a branch that starts on them was never taken.
Counted as missed, they would bring the total to 3187 of 3684 (86.5 %).

Lines inside `` `ifdef SIM `` and `` `ifndef SYNTHESIS `` are left out of the
checked figure and counted apart, because they are never synthesized. They hold
the behavioral PLL and DDR models, the testbench's counters of protocol faults
and the assertions. Of their 69 lines, 64 ran. The five that did not are the PLL
model's loss of lock and the increments of fault counters that stayed at zero.
Including them gives 89.7 %. The synthesized alternatives (PLL and DDR cell
instances) are not compiled in simulation and are not measured at all.

## 3. Per-File Figures

The figures per RTL file at 885c8f8 are listed below (the testbench is not
counted).

| File | Lines | Covered | Missed | % | Simulation-only covered |
|---|---:|---:|---:|---:|---|
| fh_pkg.sv | 0 | 0 | 0 | - | - |
| fh_broadcast_pkg.sv | 0 | 0 | 0 | - | - |
| fh_airtime.sv | 115 | 86 | 29 | 74.8 | - |
| fh_async_fifo.sv | 100 | 97 | 3 | 97.0 | - |
| fh_builder.sv | 179 | 167 | 12 | 93.3 | - |
| fh_cfg_mirror.sv | 23 | 22 | 1 | 95.7 | - |
| fh_cfg_sync.sv | 25 | 24 | 1 | 96.0 | - |
| fh_clock_monitor.sv | 20 | 20 | 0 | 100.0 | - |
| fh_clocks.sv | 11 | 11 | 0 | 100.0 | 17 of 19 |
| fh_count_engine.sv | 42 | 42 | 0 | 100.0 | 5 of 5 |
| fh_counter_bank.sv | 151 | 131 | 20 | 86.8 | - |
| fh_crc32.sv | 11 | 11 | 0 | 100.0 | - |
| fh_ctl.sv | 27 | 21 | 6 | 77.8 | - |
| fh_dp_control.sv | 18 | 18 | 0 | 100.0 | - |
| fh_filter.sv | 136 | 136 | 0 | 100.0 | 4 of 4 |
| fh_frame_table.sv | 8 | 8 | 0 | 100.0 | 2 of 2 |
| fh_history.sv | 45 | 45 | 0 | 100.0 | - |
| fh_history_reader.sv | 66 | 59 | 7 | 89.4 | - |
| fh_launch_gate.sv | 15 | 15 | 0 | 100.0 | - |
| fh_mdio.sv | 31 | 31 | 0 | 100.0 | - |
| fh_pipe.sv | 11 | 11 | 0 | 100.0 | - |
| fh_port_queue.sv | 464 | 433 | 31 | 93.3 | 2 of 2 |
| fh_portpath.sv | 39 | 39 | 0 | 100.0 | - |
| fh_read_engine.sv | 180 | 165 | 15 | 91.7 | - |
| fh_read_schedule.sv | 54 | 46 | 8 | 85.2 | 10 of 12 |
| fh_reclaimer.sv | 19 | 19 | 0 | 100.0 | 3 of 3 |
| fh_reg_bridge.sv | 63 | 55 | 8 | 87.3 | - |
| fh_regfile.sv | 332 | 325 | 7 | 97.9 | - |
| fh_reset_sync.sv | 3 | 3 | 0 | 100.0 | - |
| fh_retimer.sv | 28 | 28 | 0 | 100.0 | - |
| fh_rgmii_rx.sv | 4 | 4 | 0 | 100.0 | 7 of 7 |
| fh_rgmii_tx.sv | 0 | 0 | 0 | - | 5 of 5 |
| fh_rx.sv | 133 | 125 | 8 | 94.0 | - |
| fh_rx_mac.sv | 61 | 57 | 4 | 93.4 | - |
| fh_rx_parser.sv | 357 | 333 | 24 | 93.3 | - |
| fh_seq_ids.sv | 11 | 11 | 0 | 100.0 | - |
| fh_spi_slave.sv | 60 | 59 | 1 | 98.3 | - |
| fh_store.sv | 5 | 5 | 0 | 100.0 | - |
| fh_store_banks.sv | 11 | 11 | 0 | 100.0 | 4 of 4 |
| fh_store_writer.sv | 141 | 128 | 13 | 90.8 | 3 of 4 |
| fh_sync_bit.sv | 5 | 5 | 0 | 100.0 | - |
| fh_sync_pulse.sv | 8 | 8 | 0 | 100.0 | - |
| fh_time_dp.sv | 40 | 40 | 0 | 100.0 | - |
| fh_timebase.sv | 236 | 185 | 51 | 78.4 | - |
| fh_top.sv | 39 | 33 | 6 | 84.6 | - |
| fh_tx_copy_track.sv | 36 | 34 | 2 | 94.4 | - |
| fh_tx_mac.sv | 322 | 311 | 11 | 96.6 | - |
| fh_txport.sv | 1 | 1 | 0 | 100.0 | 2 of 2 |
| **total** | **3686** | **3418** | **268** | **92.7** | 64 of 69 |

## 4. Uncovered Lines

At 885c8f8 the files with the most uncovered lines are the time base (51 lines:
everything after the first PPS edge, because every CI stream has one edge), the
port queue (31: insertions that meet a flush or a full queue, flush walks past
the first entry), the air-time tables (29: rows for symbols and subframes the
streams never use), the parser (24: drop paths for unsupported and malformed
headers), the counter banks (20, of which 18 are in two LFSR table functions
called only for localparams) and the read engine (15: a partial copy starved of
descriptors on DU loss, zero-length extents).

Thirty missed lines lie in functions that are called only to set localparams
(fh_counter_bank.sv 18, fh_top.sv 6, fh_read_schedule.sv 6). Verilator evaluates
them during elaboration, so they can never be covered. They are counted as
measured and missed.

## 5. Checks Seen to Fail

Each check of the target was run once on an input that must fail, and the
threshold also on one that must pass. The time-out, result and coverage-file
rows were run through the runs step alone on a one-case list.

| Input | Result |
|---|---|
| Required figure 90 % at the working tree before 5b84c67 | `FAIL line coverage 3301 of 3684 RTL lines, 89.6 %`, make exits 2 |
| `COV_REQUIRED=89` | `PASS ... required 89 %`, make exits 0 |
| Summary on the same tree, 89.6 % and 89.61 % required | pass, then fail |
| Simulator of du_slow killed with SIGSEGV after 5 s | `FAIL coverage run du_slow: exit status 139`, make stops before the merge |
| Case killed by the run time limit (`TB_TIME_LIMIT=3`) | `FAIL coverage run latency_idle_1522: time-out` |
| Results file without the case | `FAIL coverage run latency_idle_1522: no result line` |
| Coverage file removed | `FAIL coverage run latency_idle_1522: no coverage file` |
| Case that ends in `$fatal` (`+plant=timeout`) | coverage written (421 kB) and counted |
| Annotated tree written without `--annotate-all` | `FAIL line coverage: rtl/fh_clock_monitor.sv has coverage points but no annotated file` |
| Annotation prefix of one line altered | `FAIL ... fh_mdio.sv:29: unknown annotation` |

Without `--annotate-all`, verilator_coverage leaves fully covered files out of
the tree. A first summary counted 17 such files as empty (88.8 %), so every RTL
file with points in the merged data is now required to have an annotated file.

## 6. Wall Time

The whole target took 113 s from an empty build folder, at a machine load near
15 on 15 cores: 54 s for the model build, 58 s for the twenty cases at eight
jobs (16 s to 46 s each), and under 1 s for the merge, annotation and summary. A
second run from empty under a load near 20 took 156 s (71 s build). With the
model kept, the target took 46 s to 50 s.

## 7. Not Checked

The coverage model was not compared case by case with the `tb` model on the same
RTL. The full-size streams and min_flood_lifetime are outside the CI list and
are not counted. The unit testbenches do not add to the figure.
