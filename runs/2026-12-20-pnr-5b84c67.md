# Place and Route of Commit 5b84c67 on Four Seeds

## 1. Run

The whole design of commit 5b84c67 was synthesized (`make synth`, yosys 0.69 with
`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with `make pnr-seeds`:
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/fhmux.lpf
--placer static --router router1 --seed N`, N = 1 to 4, side by side, with no
allow-fail or allow-unconstrained option (nextpnr-0.11.1). Every seed placed,
routed and packed a bitstream (ecppack). Seed 1 is the committed seed.

| Seed | HPWL after legalization | Refinement | Routing |
|---:|---:|---:|---:|
| 1 | 629,506 | 15 min | 31 min |
| 2 | 639,320 | 13 min | 42 min |
| 3 | 661,373 | 11 min | 50 min |
| 4 | 661,527 | 10 min | 57 min |

## 2. Use of the device

The use is the same on every seed.

| Resource | Used | Device | Use |
|---|---:|---:|---:|
| Logic cells (TRELLIS_COMB) | 68,746 | 83,640 | 82.2 % |
| Flip-flops | 51,615 | 83,640 | 61.7 % |
| EBR | 146 | 208 | 70.2 % |
| LUT RAM (TRELLIS_RAMW) | 399 | 10,455 | 3.8 % |
| PLL | 2 | 4 | 50 % |
| I/O | 86 | 365 sites, 205 bonded | |
| Global buffers | 5 | 56 | |

Synthesis gave 47,963 LUT4, 6,973 CCU2C and 399 DPR16X4. The logic cells count
both halves of each CCU2C and the LUTs of the LUT RAM.

![placement](2026-12-20-pnr-5b84c67.png)

The picture (seed 1) colours each tile by its top-level instance, as in the
earlier records.

## 3. Clocks

Every seed meets ctl and misses the other three clocks.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| tx | 125 | 84.01 | 84.67 | 79.15 | 81.94 |
| du_rx | 125 | 97.37 | 85.10 | 78.60 | 71.92 |
| dp | 90 | 67.36 | 84.93 | 79.42 | 65.99 |
| ctl | 50 | 59.97 | 65.26 | 56.71 | 54.56 |

The worst path of each clock on each seed is listed below.

| Seed | Clock | ns | From | To |
|---:|---|---:|---|---|
| 1 | du_rx | 10.27 | rx.parser.vlan | rx.parser.vlan (set/reset) |
| 1 | dp | 14.85 | clocks.dp_rst | portpath.port[4].queue.walk_address |
| 1 | tx | 11.90 | tx reset synchronizer | ctl.trim_crossing.dst_update |
| 2 | du_rx | 11.75 | clocks.du_rst | rx.count_event |
| 2 | dp | 11.77 | store.u_control.state | portpath.port[4].queue.walk_address |
| 2 | tx | 11.81 | tx reset synchronizer | ports[8].txport.remap_sync.dst_update |
| 3 | du_rx | 12.72 | rx.parser.vlan | rx.parser.vlan (set/reset) |
| 3 | dp | 12.59 | clocks.dp_rst | portpath.port[7].queue.chosen_mode |
| 3 | tx | 12.63 | tx reset synchronizer | ports[7].txport.port_fifo.read_pointer |
| 4 | du_rx | 13.91 | rx.parser.vlan | rx.parser.vlan (set/reset) |
| 4 | dp | 15.15 | clocks.dp_rst | portpath.port[1].queue.chosen_mode |
| 4 | tx | 12.20 | ctl.port_crossings[9].tx_port_crossing.settle | same crossing's acknowledge |

Seed 1 in detail:

```
du_rx: Net rx.parser.application_start[3] (64,60) -> (113,17)     4.15 ns
       Net rx.parser.vlan_TRELLIS_FF_Q_LSR (113,17) -> (64,60)     4.20 ns
dp:    Net dp_rst (112,55) -> (31,38)                               4.24 ns
tx:    Net tx_rst (3,51) -> (103,4)                                 6.33 ns
       Net ctl.trim_crossing.dst_update_TRELLIS_FF_Q_LSR (103,4) -> (85,73)  4.16 ns
```

## 4. Crossings

`tools/check_crossings.py` compared the longest routed path of every pair of the
four clocks with one period of the faster clock of the pair. All ten pairs are
within their bound on every seed. The longest were 7.04 ns (dp to ctl, seed 3,
bound 11.11 ns), 6.71 ns (ctl to tx, seed 3, bound 8 ns) and 6.57 ns (ctl to
du_rx, seed 4, bound 8 ns).

## 5. Cause and Fix

Nine of the twelve worst paths begin at a domain reset or end at a configuration
capture. Each domain has one reset synchronizer, and its output gates the ready
flags of FIFOs in every port (a port must not accept a transfer in the first cycle
of its reset), so the net crosses the die into logic. The du_rx flag `vlan` fed
every header offset of the parser, which pulled its flip-flop away from the logic
that sets and clears it.

The fixes, each of which passes the unit tests concerned and all top-level cases:

| Commit | Change |
|---|---|
| aa5ec24 | each transmit port registers tx and dp reset, each read engine dp reset |
| 7263560 | each port's filter and queue register dp reset, each fh_cfg_sync capture its destination reset |
| 65359f6 | the receive unit registers its reset, and a second tag flag feeds the parser's offsets |

Each copy is kept apart in synthesis (`keep`), so the ten ports do not share one
net again.

A fifth run of seed 1 with `ROUTER=router2` was stopped after 34 iterations,
because its overuse rose from 3,839 to 12,588 wires between iterations 18 and 34
instead of falling. router1 stays the router of `make pnr`.

## 6. Not Checked

nextpnr-ecp5 reports no hold analysis, so hold is not checked. The paths from
and to package pins (RESET_N into the reset synchronizers, up to 10.1 ns; PPS,
PHY interrupts, SPI and MDIO, up to 8.2 ns) are listed by nextpnr but not checked
against interface budgets, which are not written. The RGMII registers sit in the
I/O cells and have no fabric path to report.
