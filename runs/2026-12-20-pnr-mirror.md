# Place and Route After the Configuration Mirror: First Netlist That Legalizes Again

## 1. Run

The netlist was synthesized at 20:25 from the working tree of commit 12639a5
(the configuration crossings without a hold copy), which also held part of the
soft tx reset and receive-room fixes then being written and committed later as
c22bf3f and 1b4a54d. It cannot be rebuilt from one commit, and it is kept because
it decided the next change. Three placements ran side by side on it with
nextpnr-0.11.1 (`--85k --package CABGA381 --speed 8 --seed 1`, no allow-fail or
allow-unconstrained option):

| Placer | Outcome |
|---|---|
| static | legalized (HPWL 436,721 to 640,832), refined in 11 min, routed by router1 in 36.5 min |
| heap | legalized (wirelength 746,823 after legalization, 612,544 after refinement), stopped before routing because static was ahead with less wire |
| static with placement regions (flow/floorplan.py, each port's filter, queue and transmit port in a band by its pins) | strict legalization ran for more than 25 min without a result and was stopped |

The device use, against the c2b9887 netlist that did not legalize, is given below.

| Resource | c2b9887 | this netlist | Device |
|---|---:|---:|---:|
| Logic cells (TRELLIS_COMB) | 68,573 | 68,759 (82 %) | 83,640 |
| Flip-flops | 55,069 | 51,587 (61 %) | 83,640 |
| EBR | 146 | 146 | 208 |
| LUT RAM (TRELLIS_RAMW) | 364 | 399 | 10,455 |
| PLL | 2 | 2 | 4 |
| I/O | 86 | 86 | 365 sites |

With 3,482 fewer flip-flops, nearly all of them the hold copies of the
configuration crossings, static legalization finished in minutes, where four
seeds of c2b9887 did not finish in an hour.

![placement](2026-12-20-pnr-mirror.png)

The picture colours each tile by its top-level instance: the port path (brown)
fills the lower half, the register port (light green) and the store (violet) the
middle and top, and the ten transmit ports sit in patches along the left and
right edges.

## 2. Clocks

| Clock | Target MHz | First run (earlier netlist) | This run |
|---|---:|---:|---:|
| tx | 125 | 72.83 | 91.07 |
| du_rx | 125 | 72.21 | 112.04 |
| dp | 90 | 75.38 | 72.46 |
| ctl | 50 | 78.04 | 58.20 (met) |

## 3. Worst Paths and Cause

The worst tx and dp paths both begin with the reset net of a domain, routed from
its one synchronizer near the right edge to port 0 on the left edge:

```
tx:  clocks.sync_tx.rst -> ports[0].txport.mac.records_owed          10.98 ns
     Net tx_rst (117,51) -> (6,6)                                     6.57 ns
dp:  clocks.dp_rst -> store.g_engine[0].u_engine.last_mask (LSR)     13.80 ns
     Net dp_rst (115,51) -> (7,18)                                    5.83 ns
du_rx: rx.parser.vlan -> rx.parser.vlan (LSR)                         8.93 ns
     Net application_start[3] (93,59) -> (115,17)                     3.24 ns
     Net vlan_TRELLIS_FF_Q_LSR (115,17) -> (93,59)                    2.94 ns
ctl: tx_port_crossing.pending -> registers.port_sa (CE)              17.18 ns
```

The resets gate the ready flags of the FIFOs in every port, because a port must
not accept a transfer in the first cycle of its reset, so they reach logic as
well as set/reset pins. The fix (commit aa5ec24) gives each transmit port its own
registered copy of the tx and dp resets and each read engine its own copy of the
dp reset, kept apart in synthesis. The du_rx path is a set/reset computed by
logic placed 40 tiles from its flip-flop, a placement effect.

## 4. Not Checked

Hold times, the other seeds, and a routed run with placement regions. The
crossings were reported by nextpnr (for example ctl to tx 6.94 ns and tx to dp
2.75 ns before routing) but not checked against a bound.
