# Place and Route after the Five RTL Mends, ffbd62d and ad05f71

## 1. Runs

The netlist with the five mends of runs/2026-12-23-rtl-faults.md was placed
and routed with `make pnr-seeds` (`flow/pnr.sh`, nextpnr-ecp5 0.11.1, static
placer, router1) on seeds 1 to 4 side by side, first at ffbd62d and then at
ad05f71, which gives the receive parser a reset copy of its own. Each run took
about 37 minutes a seed, from the working build folder, beside CI and
simulations on the same 15 cores.

| Commit | Logic cells packed | Flip-flops | EBR | LUT RAM |
|---|---:|---:|---:|---:|
| 36a7c81 (before) | 68,432 (81.8 %) | 45,113 | 149 | 1,139 |
| ffbd62d | 68,971 (82.5 %) | 45,402 | 149 | 1,139 |
| ad05f71 | 68,865 (82.3 %) | 45,403 | 149 | 1,139 |

The clocks are in the table below, in MHz with their targets in the header
and a met clock in bold. The hold column applies the rule of the clock and
reset plan (section 6) with the assumed 0.45 ns of skew and counts the
register inputs without margin. nextpnr's own hold check reported no
violation on any run, and every run wrote its bitstream.

| Commit | Seed | HPWL after legalisation | Router1 | tx (125) | du_rx (125) | dp (90) | ctl (50) | Hold rule, inputs without margin | Crossings |
|---|---:|---:|---:|---:|---:|---:|---:|---|---|
| ffbd62d | 1 | 522,681 | 956 s | 124.18 | 119.27 | **99.43** | **88.77** | dp 4 | pass, 6,951 arcs |
| ffbd62d | 2 | 518,282 | 815 s | **138.58** | **145.60** | **98.49** | **86.34** | dp 2 | pass, 6,963 arcs |
| ffbd62d | 3 | 507,721 | 848 s | **139.08** | **146.56** | **100.49** | **79.83** | dp 13 | pass, 6,857 arcs |
| ffbd62d | 4 | 557,387 | 1,001 s | **137.57** | 123.93 | **90.45** | **81.81** | dp 4 | pass, 6,921 arcs |
| ad05f71 | 1 | 504,082 | 837 s | **144.09** | **136.76** | **98.17** | **96.71** | dp 2 | pass, 6,933 arcs |
| ad05f71 | 2 | 514,381 | 887 s | **143.51** | **143.70** | **97.82** | **94.49** | dp 4, tx 1 | pass, 6,949 arcs |
| ad05f71 | 3 | 513,442 | 832 s | **133.55** | **130.91** | **91.95** | **97.82** | ctl 2, dp 4 | pass, 6,955 arcs |
| ad05f71 | 4 | 548,636 | 835 s | **135.45** | **129.25** | **92.86** | **93.54** | ctl 1, dp 4, tx 1 | pass, 6,872 arcs |

At ad05f71 every clock meets on all four seeds, the committed seed (1)
among them. The DU receive inputs hold 39 taps in the configuration of seed 1
(`tools/rx_delay_taps.py`, 5 pins at 39 taps), `make pins` passes, and the new
crossing of the DU-loss flag into the ports has one arc at 1.15 ns against
8 ns (seed 1).

## 2. The du_rx fix

On seeds 1 and 4 of ffbd62d the worst du_rx path started at the receive unit's
one reset copy, placed 34 to 46 rows from the parser, and its route took 2.79
to 3.11 ns of the 8 ns:

```
clk-to-q  0.40  0.40 Source rx.reset_copy.copy_TRELLIS_FF_Q.Q
routing  3.11  3.50 Net rx.count_event_TRELLIS_FF_Q_13_DI[0] (96,6) -> (111,52)
1.84 ns logic, 6.55 ns routing
```

The parser now takes its own copy, which follows the same reset a cycle
later as the unit's copy does, so the behaviour is unchanged (`make tb` 86
passed and unit-rx at ad05f71). On seeds 3 and 4 of ad05f71 the parser's copy
still starts the worst du_rx path, at 130.91 and 129.25 MHz. Seed 1's tx miss
of ffbd62d (124.18 MHz) was a port FIFO block RAM placed 78 columns from its
MAC, a placement of that seed; it was not changed and did not recur.

## 3. Hold

Every input without margin is a block RAM address input fed by a flip-flop in
the next tile, at 0.413 ns against 0.323 ns of hold and 0.45 ns of assumed
skew, now mostly the filter table's read address:

```
posedge $glbnet$dp_clk   0.413    0.773  -0.360      2 FAIL portpath.port[3].filter.table_read_address_TRELLIS_FF_Q_2 -> portpath.port[3].filter.table_memo...
```

The skew figure is an assumption (clock and reset plan, section 6), so
`make pnr-seeds` exits 2 on every seed on this rule alone.

## 4. Not done

- The release runs at one commit from a clean checkout (full rate, latency
  sweep, full second and the netlist smoke test) were not made. `make ooc`
  and `make coverage` were repeated at ad05f71 from the same build folder (every
  unit met, 96.3 % of the lines).
- The netlist stays above the ten-port logic budget of 66,912 cells.

The placement pictures of seed 1 are runs/2026-12-23-pnr-ffbd62d.png and
runs/2026-12-23-pnr-ad05f71.png.
