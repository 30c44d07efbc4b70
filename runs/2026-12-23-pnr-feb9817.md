# Place and Route after the Three RTL Mends, feb9817

## 1. Runs

The netlist of feb9817 (runs/2026-12-23-rtl-faults-2.md) was placed and
routed with `make pnr-seeds` (`flow/pnr.sh`, nextpnr-ecp5 0.11.1, static
placer, router1) on seeds 1 to 4 side by side, from the working build folder,
beside a CI run and simulations on the same 15 cores. The commits after
feb9817 up to 32f572c change no RTL. Synthesis took 19.8 minutes and each
seed 49 to 52 minutes (file times), of which router1 took 1,512 to 1,685 s.

| Commit | Logic cells packed | Flip-flops | EBR | LUT RAM |
|---|---:|---:|---:|---:|
| ad05f71 (before) | 68,865 (82.3 %) | 45,403 | 149 | 1,139 |
| feb9817 | 69,451 (83.0 %) | 45,582 | 149 | 1,139 |

The clocks are in the table below, in MHz with their targets in the header
and a met clock in bold. The hold column applies the rule of the clock and
reset plan (section 6) with the assumed 0.45 ns of skew and counts the
register inputs without margin. nextpnr's own hold check reported no
violation on any run, and every run wrote its bitstream.

| Seed | HPWL after legalisation | tx (125) | du_rx (125) | dp (90) | ctl (50) | Hold rule, inputs without margin | Crossings |
|---:|---:|---:|---:|---:|---:|---|---|
| 1 | 504,271 | **147.89** | **133.89** | **97.56** | **92.15** | ctl 1, dp 7, tx 1 | pass, 6,961 arcs |
| 2 | 528,088 | **141.94** | **128.62** | **91.56** | **92.82** | ctl 1, dp 9, du_rx 1, tx 1 | pass, 6,963 arcs |
| 3 | 517,517 | **131.80** | **142.80** | **98.11** | **88.86** | ctl 2, dp 16, tx 1 | pass, 6,959 arcs |
| 4 | 524,197 | **138.18** | **143.82** | **101.35** | **91.78** | dp 6 | pass, 6,960 arcs |

Every clock meets on all four seeds, the committed seed (1) among them. The
DU receive inputs hold 39 taps in the configuration of seed 1
(`tools/rx_delay_taps.py`, 5 pins at 39 taps) and `make pins` passes. The
epoch joins the DU-loss flag's crossing into the ports; its worst arc is
4.50 ns against 8 ns (seed 1):

```
posedge $glbnet$dp_clk -> posedge $glbnet$tx_clk   4.501  store.u_control.flush_epoch_TRELLIS_FF_Q_1 -> ports[9].txport.sync_du_flush.meta_TRELLIS_FF_Q_2
PASS: 6961 arcs in 26 crossings, 11 clock pairs
```

The margins are close to those of ad05f71: dp 91.56 MHz on seed 2 and du_rx
128.62 MHz on seed 2 are the smallest.

## 2. Hold

The inputs without margin are block RAM inputs fed by a flip-flop in the next
tile, at 0.413 ns against 0.323 ns of hold and 0.45 ns of assumed skew, now
also the port queue's pool RAM, plus two tx inputs through one LUT (0.743 and
0.760 ns against 0.773 ns). They number 6 to 19 a seed, against 2 to 6 at
ad05f71:

```
posedge $glbnet$dp_clk   0.413  0.773  -0.360  16 FAIL portpath.port[0].queue.pool_memory.0.1_ADA9_TRELLIS_FF_Q_1 -> portpath.port[0].queue.pool_memory.0.1.ADA9
posedge $glbnet$tx_clk   0.743  0.773  -0.030   1 FAIL ports[4].txport.port_fifo.read_pointer_next_LUT4_Z_9 -> ports[4].txport.port_fifo.mem.0.1.ADB6
```

The skew figure is an assumption (clock and reset plan, section 6), so
`make pnr-seeds` exits 2 on every seed on this rule alone.

## 3. Not done

- The release runs at one commit from a clean checkout (full rate, full
  second) were not made.
- The netlist is 2,539 cells above the ten-port logic budget of 66,912; the
  mends added 586.
