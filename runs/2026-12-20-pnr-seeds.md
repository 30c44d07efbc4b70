# Place and Route of Commit c2b9887 on Four Seeds: Placement Did Not Legalize

## 1. Run

The whole design of commit c2b9887 (the first commit with every unit) was
synthesized (`make synth`, 13 min) and placed with `make pnr-seeds`:
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed N`, N = 1
to 4, side by side. Two further runs used the analytic placer
(`--placer heap`, seed 1, once with the defaults and once with
`--placer-heap-beta 0.8`). Tools: yosys 0.69, nextpnr-0.11.1.

## 2. Results

| Run | Outcome |
|---|---|
| static, seeds 1 to 4 | analytic placement ended at 10 % logic overlap after 8 min; strict legalization of 81,380 cells then ran for more than 55 min without a result. Seeds 2 to 4 were stopped after 55 min of legalization and seed 1 after 79 min (17:21 to 18:40), none with a result |
| heap, defaults | `ERROR: Unable to find legal placement for cell 'ctl.registers.port_da_TRELLIS_FF_Q_150' of type 'TRELLIS_FF' after 10001 attempts` |
| heap, beta 0.8 | the same error on the same cell |

The device use reported before placement:

```
Info:               DP16KD:     146/    208    70%
Info:           TRELLIS_FF:   55069/  83640    65%
Info:         TRELLIS_COMB:   68573/  83640    81%
```

So no routed figure exists for this commit, and the timing figures of the first
run (runs/2026-12-20-pnr-first.md, an earlier netlist of 79,953 cells that did
legalize) are the only whole-design ones.

## 3. Cause

The netlist grew by 1,427 cells between the two netlists, to 81 % of the logic
cells. An ECP5 slice holds two LUTs and two flip-flops that share one clock,
one clock enable and one set/reset. The register port alone holds about 14,700
flip-flops, most of them configuration values with one clock enable per
register, held three times over (the register, the crossing's hold copy and the
destination copy). Flip-flops with distinct enables cannot share a slice, so at
81 % LUT use the free slices that can take a given flip-flop run out, and the
legalizer searches without end (static) or gives up (heap). The cell named in the
error is one of those configuration registers.

A synthesis with ABC9 (`synth_ecp5 -abc9 -nowidelut`, commit 9425048) was tried
to see whether a different mapping would free enough logic cells: it gave 47,832
LUT4 against the 48,030 of the default mapping of c2b9887 (the two commits differ only by
small fixes), 0.4 % fewer, which does not change the picture, so it was not
placed.

## 4. Fix

The configuration path must hold each value once on the ctl side and once in
its destination: the register file stalls an SPI write to a slice while that
slice's crossing is busy, so the crossing needs no hold copy (about 4,000
flip-flops and their enables). The counter banks' accumulators and the
per-port configuration copies in tx and dp are the next candidates. Not built yet;
the next place and route waits for it.
