# Place and Route After the Per-Unit Reset Copies

## 1. Run

The worst paths of 5b84c67 (runs/2026-12-20-pnr-5b84c67.md) led to four
commits, each synthesized (`make synth`) and placed and routed on seeds 1 and 2
with `flow/pnr.sh` (`--placer static --router router1`, nextpnr-0.11.1, no
allow-fail or allow-unconstrained option). Every run placed, routed and packed a
bitstream, and the crossing check passed on every run.

| Commit | Change |
|---|---|
| aa5ec24 | each transmit port registers tx and dp reset, each read engine dp reset |
| 7263560 | each port's filter and queue register dp reset, each fh_cfg_sync capture its destination reset |
| 65359f6 | the receive unit registers its reset, a second parser tag flag feeds the header offsets |
| 165c738 | the OR of the 22 configuration-busy flags is registered in ctl |

The device use hardly moves: 47,963 to 48,177 LUT4 and 51,615 to 51,861
flip-flops between 5b84c67 and 165c738, 146 EBR throughout.

![placement](2026-12-20-pnr-reset-copies.png)

The picture is seed 2 of 65359f6.

## 2. Clocks

The Fmax of each clock in MHz is listed below, with 5b84c67 for comparison.

| Commit | Seed | tx (125) | du_rx (125) | dp (90) | ctl (50) |
|---|---:|---:|---:|---:|---:|
| 5b84c67 | 1 | 84.01 | 97.37 | 67.36 | 59.97 |
| 5b84c67 | 2 | 84.67 | 85.10 | 84.93 | 65.26 |
| aa5ec24 | 1 | 84.20 | 94.30 | 80.05 | **42.08** |
| aa5ec24 | 2 | 100.99 | 100.30 | 84.20 | 64.60 |
| 7263560 | 1 | 77.42 | 108.59 | 73.86 | 56.26 |
| 7263560 | 2 | 94.99 | 115.97 | 74.96 | **47.56** |
| 65359f6 | 1 | 82.84 | 98.93 | 85.96 | 58.63 |
| 65359f6 | 2 | 100.20 | 91.84 | 80.20 | 68.81 |
| 165c738 | 1 | 88.86 | 93.94 | 83.80 | 71.97 |
| 165c738 | 2 | 93.28 | 104.77 | 84.14 | 72.49 |

## 3. Worst Paths and Cause

The reset nets left the lists of worst paths for tx, and mostly for dp, as
intended. What remains is of two kinds:

1. **Cells of one unit placed far apart.** A transmit MAC's `frame_active` sits 60
   tiles from the logic that sets it (7263560 seed 1, 12.9 ns), the time base's
   divider logic 70 tiles from its register (65359f6 seed 2), the parser's
   `message_sent` 80 tiles from its record register (65359f6 seed 2):

   ```
   tx:    Net ports[2].txport.mac.behind..._D[2] (63,83) -> (10,20)    5.37 ns
          Net ports[2].txport.mac.frame_active_..._LSR[1] (11,23) -> (63,83)  4.81 ns
   du_rx: Net rx.parser.message_sent (23,9) -> (104,36)                4.85 ns
   ```

   Static legalization raises the wire length by about half on every run (HPWL
   from 420,000 to 450,000 before it to 615,000 to 697,000 after it), which is
   where units are pulled apart.
2. **Wide control nets in dp.** The store's flush state and each queue's copy
   entry reach the queue's walk registers across the die (12.5 to 13.5 ns).

ctl failed on two runs through one path: the busy flags of the configuration
mirror, which sit by their captures, ORed into the register file's write decode
and the clock enables of the configuration registers (23.8 ns on aa5ec24 seed 1,
21.0 ns on 7263560 seed 2). 165c738 registers that OR, and on its seed 1 the
worst ctl path is the ctl reset into those clock enables (13.9 ns, 72 MHz).

## 4. Next

Closure needs placement that keeps each unit together. Placement regions
(flow/floorplan.py, `FLOORPLAN=1`) did not legalize in 25 minutes with the static
placer on the mirror netlist (runs/2026-12-20-pnr-mirror.md), and the analytic
placer with regions was stopped after 18 minutes before it had legalized. Both
need longer runs than were made here.

## 5. Not Checked

Hold (nextpnr-ecp5 reports none), seeds 3 and 4 of these commits, and the I/O
budgets.
