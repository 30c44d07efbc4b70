# First Place and Route of the Whole Design

## 1. Run

The whole design was synthesized (yosys 0.69, `read_slang`, `synth_ecp5
-nowidelut`) and placed and routed once on the LFE5U-85F-8BG381 with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/fhmux.lpf
--placer static --seed 1` (nextpnr-0.11.1), with no allow-fail or
allow-unconstrained option. The netlist came from the working tree of 15:49, when
every unit was present but the port path and store were not yet committed, so
this run cannot be rebuilt from a commit. It is kept because it decided the next
steps. Placement took 21 minutes and routing 50, 72 minutes in all. The bitstream
packs (ecppack).

![placement](2026-12-20-pnr-first.png)

The picture shows the die with each top-level instance in its own colour
(tools/placement_png.py). The port path (cyan) fills the lower half, the register
port (light green) the upper half, and the ten transmit ports sit in small patches
in the upper left and right, far from their pins.

## 2. Use of the device

| Resource | Used | Device | Use |
|---|---:|---:|---:|
| LUT4 (TRELLIS_COMB) | 67,163 | 83,640 | 80.3 % |
| Flip-flop | 54,224 | 83,640 | 64.8 % |
| EBR | 146 | 208 | 70.2 % |
| PLL | 2 | 4 | 50 % |
| I/O | 86 | 365 sites, 205 bonded | |
| LUT RAM | 364 | 10,455 | 3.5 % |

## 3. Clocks

Every clock but ctl missed its target.

| Clock | Target MHz | Fmax MHz | Result |
|---|---:|---:|---|
| tx | 125 | 72.83 | missed |
| du_rx (DU RXC) | 125 | 72.21 | missed |
| dp | 90 | 75.38 | missed |
| ctl | 50 | 78.04 | met |

The worst paths are mostly wire:

```
tx:    timebase.edge_action -> timebase.dividend.LSR      1.40 ns logic, 12.33 ns routing
         Net timebase.dividend_TRELLIS_FF_Q_LSR (112,6) -> (5,76)   7.48 ns
du_rx: rx.parser.message_sent -> rx.parser.rec_data.LSR   1.40 ns logic, 12.45 ns routing
         Net rx.parser.message_sent (69,88) -> (116,30)              4.90 ns
dp:    rx.data_fifo.mem (DOB17, 4.26 ns) -> store.u_writer.wr_data  5.34 ns logic, 7.92 ns routing
```

## 4. Causes

1. **Legalization scattered the units.** The analytic placement ended with 10 %
   of the logic cells overlapping, and strict legalization moved them far enough to
   raise the wire length by 36 % (HPWL 439,380 to 682,783). A unit's flip-flops
   then sit across the die from its logic: the time base spans (99,32) to (5,76)
   and the parser (69,88) to (114,30). At 80 % of the LUTs and 65 % of the
   flip-flops, with many distinct clock-enable and set/reset nets, slices that can
   take a given flip-flop are scarce.
2. **Synchronous clears on wide registers** become LSR nets that must reach every
   flip-flop of the register, so a scattered register gives a long LSR route.
3. **RAM outputs without their output register** (4.1 to 4.3 ns clock to output)
   travel across the die before the next register, for example the DU data FIFO
   read by the store writer.

## 5. Fixes

Done since this run: a registered stage (fh_pipe) between the DU FIFOs and their
readers; the filter's wide compare moved to the table write; the sequence-ID read
split over two cycles; the multiplier inferred for the counter-line index removed.
Planned: fewer flip-flops in the configuration path (each configuration value is
held three times: the register, the crossing's hold copy and the destination
copy, about 11,000 flip-flops), registered RAM outputs where logic follows,
placement regions that keep each transmit port by its pins and the store
between them, and reset nets that do not clear wide data registers.

## 6. Crossings

nextpnr reports every clock pair. The longest crossing paths were 10.7 ns from
the RESET_N pin to the tx reset synchronizer, 7.5 ns from the ctl bridge request
to the du_rx counter bank, 6.6 ns from the soft reset to the dp reset
synchronizer, and 1.1 to 5.3 ns for the Gray pointers and synchronizer inputs.
These are not yet bounded by a constraint, because nextpnr ignores
`set_false_path` and has no maximum-delay constraint between clocks; the bound is
to be checked from the routed delays against the destination period.

## 7. Not checked

Hold times (nextpnr reports none for this run), the other three seeds, and the
I/O timing budgets of RGMII and SPI.
