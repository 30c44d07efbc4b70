# Control Sets and Legalisation, 3df76eb and 9f17c9c

## 1. Runs

Both netlists come from `make synth` (yosys 0.69) of the sources after
release 1.0: the registered slice between each queue and its read engine
(bf4fb5e), local control of the crossing, bridge, parser, counter and MAC
flags (76c2fc2) and the filter's piece-length path (bce59ca). 9f17c9c adds only
the synthesis change of section 2. Place and route is `flow/pnr.sh`
(nextpnr-ecp5 0.11.1, static placer, router1, no allow-fail or
allow-unconstrained option), on a machine of 15 cores shared with the release
runs and CI (load 8 to 21).

The netlists and their packing are listed in the table below.

| Netlist | LUT4 | CCU2C | LUT RAM | Flip-flops | Logic cells packed | Tile-level control sets | of them with one flip-flop |
|---|---:|---:|---:|---:|---:|---:|---:|
| 4e76c95 (release 1.0) | 53,959 | 7,762 | 679 | 54,899 | 78,636 (94 %) | 1,147 | 368 |
| 3df76eb | 55,360 | 7,997 | 679 | 56,853 | 80,583 (96 %) | 1,146 | 358 |
| 9f17c9c | 55,845 | 8,000 | 679 | 56,851 | 81,078 (96 %) | 453 | 1 |

A synthesis of the sources of 3df76eb without `-nowidelut` (PFU multiplexers for wide
functions) was also packed, to see whether fewer LUT4 would lower the fill: it
gave 57,303 LUT4 with 8,972 PFUMX and 82,510 logic cells (98 %), so it was not
placed.

A tile-level control set is a clock net with an LSR net and their polarity
and mode, counted in the synthesized netlist by `make control-sets`
(tools/control_sets.py).

The place-and-route runs are listed below. Clocks are in MHz, with the
targets in the header; times are wall-clock times under load.

| Netlist | Seed | Strict legalisation | HPWL after legalisation | Router1 | tx (125) | du_rx (125) | dp (90) | ctl (50) |
|---|---:|---|---:|---:|---:|---:|---:|---:|
| 3df76eb | 1 | unfinished after 62 min (11:13 to 12:15), stopped | | | | | | |
| 3df76eb | 2 | unfinished after 62 min, stopped | | | | | | |
| 9f17c9c | 1 | finished | 876,036 | 7,277 s | 101.06 | 102.71 | **90.23** | **73.07** |
| 9f17c9c | 2 | finished | 876,775 | 8,469 s | 101.77 | 119.57 | **95.16** | **72.38** |
| 9f17c9c | 3 | finished | 886,199 | 5,221 s | 107.65 | **134.28** | **95.77** | **72.11** |
| 9f17c9c | 4 | finished | 928,121 | still routing at 15:57, 34,468 overused wires after 7,127 s | | | | |

Seeds 1 to 3 of 9f17c9c packed a bitstream, reported no hold violation and
passed the crossing check. On seed 3, which began at 13:26 and ended at
15:31, du_rx meets as well, and only tx misses (107.65 MHz), with the MAC's
remaining-data count into its head-shape flag (9.289 ns) as its worst path.

Seed 1 took 2 h 35 min in all (1,188 s of annealing), packed a
bitstream, reported no hold violation (least same-clock arrival 0.413 ns
against 0.323 ns) and passed the crossing check (4,989 arcs in 21 crossings,
11 clock pairs). It used 81,078 logic cells (96.9 %), 56,851 flip-flops
(68.0 %), 146 EBR, 679 LUT RAM, 2 PLL and 86 I/O. Its placement is
runs/2026-12-21-pnr-control-sets.png.

```
$glbnet$ctl_clk                         73.07      50.00    met
$glbnet$dp_clk                          90.23      90.00    met
$glbnet$du_rxc$TRELLIS_IO_IN           102.71     125.00   FAIL
$glbnet$tx_clk                         101.06     125.00   FAIL
hold: met, nextpnr reports no violation
PASS: 4989 arcs in 21 crossings, 11 clock pairs
```

## 2. Cause and Fix

The netlist of 3df76eb sat in strict legalisation on both seeds for 62 minutes
and was stopped, and the release netlist did so on two seeds of four. The ECP5
validity check of nextpnr (`Arch::slices_compatible` in the public source of
`ecp5/arch_place.cc`, read for this run, not compared line by line with the
installed 0.11.1) lets the eight flip-flops of a logic tile use only one clock
net and one LSR net, with one polarity and one reset mode, and the two
flip-flops of a slice one clock enable. A flip-flop without an LSR net cannot
share a tile with one that has it. A flip-flop that alone loads a LUT is
packed with that LUT, so at 96 % of the logic cells the legaliser must find,
near the analytic position, a tile whose LUTs are free and whose other
flip-flops share the cell's LSR net. Of the 1,146 tile-level sets of 3df76eb,
923 have fewer than nine flip-flops and 358 only one. The LSR nets of 895 of
those 923 are driven by a LUT (flag resets decoded from state), and each such
set needs a tile of its own. Ripped-up cells
go back into the queue, and at this fill the queue did not empty.

The fix is in synthesis. Between the flip-flop and LUT stages of `synth_ecp5`,
`dfflegalize -minsrst 8` turns a synchronous reset used by fewer than eight
flip-flops into D logic, which ABC merges into the flip-flop's LUT where an
input is free. The resets that the specification needs (the per-unit reset
copies) reach hundreds of flip-flops each and keep their LSR pins. The
change costs 485 LUT4, leaves 453 tile-level sets and one with a single
flip-flop, and takes the LUT-driven LSR routes of 4 to 6 ns, which earlier
run records found on the worst paths of tx and du_rx, out of those flags. The
smoke case passes on the netlist (`make tb-smoke-netlist`, latency_idle_1522,
288 checks).

## 3. Worst Paths After the Fix

The worst path of each missed clock on seed 1 is listed below.

```
du_rx 9.736  ctl.bridges[0].bridge.sync_request.stage -> ctl.bridges[0].bridge.answer_data (LSR)
             routes 0.46, 4.99 (105,3) -> (60,63), 3.24 (60,63) -> (14,85)
tx    9.895  ports[1].txport.mac.extracting -> ports[1].txport.mac.head[0]
             seven LUT levels into the CE pin, from row 11 to row 62 and back to row 38 (8.24 ns of routing)
dp   11.083  store.u_count.fifo -> store.u_count.merged   (met at 90.23 MHz)
```

- du_rx: the answer register of the du_rx register bridge is cleared
  through its LSR pin by a LUT of the toggle compare. That reset reaches 32
  flip-flops, so the setting keeps it, and the three cells sit at opposite
  corners of the die. A registered clear, or a clear taken into the D logic
  of this register alone, is the next fix.
- tx: the MAC's head logic takes seven LUT levels, and legalisation spread
  them over 50 rows of port 1. Fewer levels (a registered head_is_shape) or a
  region for each port is the next fix; regions did not legalise at this fill
  (floorplan, section 7).
- dp meets, with the count engine's merge of releases as its worst path.

## 4. Not Done or Not Checked

- Seed 4 of 9f17c9c legalised but had not finished routing when the runs were stopped to land (34,468 overused wires after 7,127 s of router1 at 15:57).
- The control-set setting was chosen from the legaliser's rule and the counts above, and only the threshold of eight was run; a threshold for clock enables (`-mince`) was not tried.
- The smoke case is the only simulation of the netlist with the setting; `make tb-x` and coverage run on the source.
- `flow/ooc.sh` synthesizes each unit without the setting, so the out-of-context figures are of the plain synthesis.
