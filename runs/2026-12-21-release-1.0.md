# Release 1.0, Commit 4e76c95

## 1. Runs

Release 1.0 is commit 4e76c95. Every run below was made from a clean clone of
that commit with an empty build folder, the CI run from a clone of its own with
an empty HOME. The runs of the first table went side by side on one machine of
15 cores (load 14 to 22), so the wall times include waiting for the others.
That machine was shut down while place and route was running, so place and
route was started again, with the unit, model and testbench runs of the second
table, on a new machine of the same kind from a new clean clone. Its synthesis
gave the same netlist (SHA-256 of fh_top.json 63ab124f7979e557...).

The first attempt at d29ad83 found two testbench faults, which 4e76c95 fixes:
Icarus no longer compiled the top testbench (a default pattern in a
declaration and a name used before its declaration), and the late-PHY plant of
the register self-test read at 390 ns, before the sample point of 400 ns that
came with the 440 ns MDC, so it was not caught. The RTL and the synthesis
script are those of d29ad83.

| Run | Command | Result | Wall time |
|---|---|---|---:|
| CI, clean clone, empty HOME | `.ci/run` | 16 of 16 stages pass | 23 min 17 s |
| Full rate, ppm and lifetime flood | `make fullrate TB_JOBS=3` | 3 of 3 pass | 8 min 37 s |
| Selective-latency sweep | `make latency-sweep TB_JOBS=3` | fails as listed: worst 11.363 µs, 5 of 145 frames above 10 µs | 58 s |
| Line coverage | `make coverage COV_JOBS=4` | 94.2 % (3,676 of 3,903 lines), required 90 % | 8 min 36 s |
| Four-state run (Icarus) | `make tb-x` | passes for 200 µs; four planted faults caught | 19 min 48 s |
| Testbench planted faults | `make tb-selftest` | 27 of 27 caught | 2 min 11 s |
| Synthesis | `make synth` | 53,959 LUT4, 7,762 CCU2C, 679 LUT RAM, 54,899 FF, 146 EBR, 2 PLL | 20 min 52 s |
| Packing | `make pack` | packs: 73,557 of 83,640 LUT4 (87 %), 78,636 logic cells (94 %) | 19 s |
| Smoke test on the synthesized netlist | `make tb-smoke-netlist` | latency_idle_1522 passes, 288 checks | 32 min 15 s |

The runs on the second machine are listed in the next table.

| Run | Command | Result | Wall time |
|---|---|---|---:|
| Reference-model unit tests | `make pytest` | 218 passed | 10 s |
| Top-level testbench | `make tb TB_JOBS=4` | 39 passed, 0 failed, 2 known failures | 7 min |
| Murphi models | `make model` | three models pass (buffer protocol 15,930,712 states in 91 s, split copies 6,761,872 in 45 s, count engine 89,755 and 90,817), 15 of 15 planted bugs caught | 5 min 24 s |
| Out-of-context timing, seed 1 | `make ooc` | fh_rx, fh_txport, fh_timebase, fh_time_dp and fh_ctl meet a third above their clocks; fh_store 113.62 MHz and fh_portpath 73.10 MHz miss 120 MHz | 11 min 26 s |
| Synthesis | `make synth` (within `make pnr-seeds`) | the same netlist as on the first machine | 14 min 44 s |
| Place and route, four seeds | `make pnr-seeds` | seeds 1 and 2 placed, routed and packed, clocks missed (section 3); seeds 3 and 4 stopped in strict legalisation after 142 min | 5 h 3 min (seed 1) |

## 2. Report lines

```
pass   tb                       354s
pass   pack                    1198s
pass   mutants                  312s
16 passed, 0 failed
```

```
PASS min_flood_lifetime: checker 10058 passed, 0 failed, 24 s
PASS full_rate_5ms: checker 6638 passed, 0 failed, 67 s
PASS du_fast_ref_slow_long: checker 19748 passed, 0 failed, 204 s
latency_sweep_narrow: latency of 25627 sections in 931 copies: worst 11.363 us (port 5, section 1 of 90 at byte 33 of the 1278-byte U-plane frame at 2237.5 us), 55 above the limit of 10.000 us
latency_sweep_wide: latency of 3582 sections in 609 copies: worst 10.195 us (port 5, section 23 of 46 at byte 762 of the 1502-byte U-plane frame at 2313.5 us), 1 above the limit of 10.000 us
PASS line coverage 3676 of 3903 RTL lines, 94.2 %, required 90 %
PASS four-state run, stopped at 200.0 us as asked, no unknown output after reset
PASS planted uninitialized register caught: port 0 TXD or TX_CTL unknown at 3004.0 ns
PASS latency_idle_1522: checker 288 passed, 0 failed, 534 s
```

## 3. Place and Route

`make pnr-seeds` runs `flow/pnr.sh` on seeds 1 to 4 side by side
(nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`, static placer,
router1, no allow-fail or allow-unconstrained option). The outcome of each
seed is listed below, with clocks in MHz and their targets in the header.

| Seed | Strict legalisation | HPWL after legalisation | Annealing | Router1 | tx (125) | du_rx (125) | dp (90) | ctl (50) |
|---:|---|---:|---:|---|---:|---:|---:|---:|
| 1 | finished | 853,002 | 1,299 s | 15,801 s | 98.35 | 78.33 | 63.71 | **72.93** |
| 2 | finished | 854,436 | 1,136 s | 12,366 s | 93.57 | 82.41 | 69.66 | **65.53** |
| 3 | unfinished after 142 min (11:04 to 13:26), stopped | | | | | | | |
| 4 | unfinished after 142 min, stopped | | | | | | | |

On the first machine seeds 3 and 4 had also sat in strict legalisation, for
over 70 minutes, when it was shut down. Seeds 1 and 2 packed a bitstream,
reported no hold violation (least same-clock arrival 0.413 and 0.600 ns against the
largest hold figure of 0.323 ns) and passed the crossing check (5,223 and 5,210
arcs). Each used 78,636 logic cells (94.0 %), 54,899 flip-flops (65.6 %),
146 EBR, 679 LUT RAM, 2 PLL and 86 I/O. The placement of seed 2 is
runs/2026-12-21-release-1.0.png. The summaries of seeds 1 and 2 follow.

```
seed 1
$glbnet$ctl_clk                         72.93      50.00    met
$glbnet$dp_clk                          63.71      90.00   FAIL
$glbnet$du_rxc$TRELLIS_IO_IN            78.33     125.00   FAIL
$glbnet$tx_clk                          98.35     125.00   FAIL
hold: met, nextpnr reports no violation
PASS: 5223 arcs in 21 crossings, 11 clock pairs
seed 2
$glbnet$ctl_clk                         65.53      50.00    met
$glbnet$dp_clk                          69.66      90.00   FAIL
$glbnet$du_rxc$TRELLIS_IO_IN            82.41     125.00   FAIL
$glbnet$tx_clk                          93.57     125.00   FAIL
hold: met, nextpnr reports no violation
PASS: 5210 arcs in 21 crossings, 11 clock pairs
```

The worst path of each clock on seeds 1 and 2 is listed below.

```
seed 1
dp    15.697  portpath.port[9].filter.compare_payload -> portpath.port[2].filter.cmd
du_rx 12.767  rx.parser.vlan -> rx.parser.vlan
tx    10.168  ports[0].txport.mac.last_data_cycle -> ports[0].txport.mac.in_fcs
ctl   13.712  ctl.registers.decoded -> ctl.registers.window   (met)
seed 2
dp    14.355  portpath.port[9].filter.compare_payload -> portpath.port[5].filter.cmd
du_rx 12.134  rx.parser.vlan -> rx.parser.vlan
tx    10.687  ports[5].txport.mac.last_data_cycle -> ports[5].txport.mac.in_fcs
ctl   15.261  clocks.ctl_rst -> ctl.mdio_masters[2].master.frame   (met)
```

The dp path is the filter's piece-length computation, three to four carry
chains in one cycle, which also kept fh_portpath at 73.10 MHz out of context.
The du_rx path is the parser's tag flag through its own reset, and the tx path
the MAC's last-data compare into its FCS phase flag. The changes after the
release address each of them (bce59ca, 76c2fc2) and the control sets of
synthesis (9f17c9c), in the run record Control Sets and Legalisation, 3df76eb
and 9f17c9c.

## 4. Not Done or Not Checked

- Place and route did not give the four seeds in full: seeds 3 and 4 did not
  legalise. `make pnr-seeds` ended with status 0 although every routed seed
  missed its clocks and two were stopped, because its recipe waited without
  naming the runs; the target now fails when a seed fails.
- The smoke test on the netlist, coverage, the full-rate runs and the
  four-state run were not repeated on the second machine; the synthesized
  netlist there is the same file by its hash.
