# Five RTL Faults Mended in One Change

## 1. Faults and fixes

Five faults of 36a7c81 were found by tests on the top-level pins. Each was
mended at its cause, and each has a test that failed on 36a7c81 and passes at
ffbd62d and ad05f71. The netlist was laid out at ffbd62d and, after one path
fix, at ad05f71 (runs/2026-12-23-pnr-ad05f71.md).

| Fault | Cause | Fix | Test that failed before |
|---|---|---|---|
| State without a power-on value (GUARD 0 in tx on some starts, IRQ_STATUS 0x5 after reset, counters at 1, two design assertions firing, the four-state run stopping at 123.74 µs) | the register file's commit flags, fh_sync_pulse's output, counter event flops and the state behind two assertions had no power-on value; a configuration mirror took a commit while its source reset was held | power-on values equal to the device's start on those flops and on the output pins, the event logic quiet in reset, the mirror takes no commit in reset, the reset chains start asserted | power_on (seeds 5 to 8), guard_at_close, full_rate and the three soft-reset streams on seeds 1 to 4, every flop and memory started at random; `make tb-x` |
| Clearing PORT_ENABLE dropped copies already queued | the MAC's launch decision required the enable | the enable is gone from tx; only the candidate choice of later messages uses it | enable_clear_queued |
| DA, SA or VLAN torn by a write while the header leaves | the MAC read the live tx copy byte by byte, which a capture could change mid-header | a capture for a port waits, on one flag, until the MAC's header has taken its last address and VLAN byte | address_write_header; txport bench |
| DU loss: MACs launched copies in their FIFOs, and the flush was slow | the MAC had no DU-loss input; the queue walked every queued copy at about 8 dp cycles each | a du_flush level synchronized into each port, the MAC discards every copy not yet launched and counts it in tx_flushed; the queue drops its class lists whole and counts their copies at one a dp cycle | du_loss_waiting_copy, split_handover_du_loss, du_loss_full_queues, du_loss_full_pieces; portpath bench (1,027 cycles against 9,218) |
| Filter table written on ctl_clk and read on dp_clk | one block RAM with its ports on two clocks | each table word crosses through fh_cfg_sync and is written on dp_clk, never in a cycle in which a look-up reads the table | tools/check_mem_clocks.py in `make lint` (10 tables reported on 36a7c81); portpath table race test |

Lines from the failing runs on 36a7c81:

```
FAIL port 4 class 2: copy at 112697.0 ns: ends 65.0 ns after its window closes less the guard
%Error: fh_rx_parser.sv:271: ... fh_rx_parser: tag flags differ
port2.tx_late (1442) reads 6, predicted 0
FAIL port 5: copy at 1339409.0 ns: DA_HI 7e8d where 7e29 or 1e8d was due
read of 0003 at 659708.0 ns returned 00000113, predicted 00000080 under mask 00000080
portpath.port[0].filter.table_memory: written on ctl_clk > dp_clk, not a listed crossing
```

## 2. Results

| Run | Commit | Result |
|---|---|---|
| `make tb` | ffbd62d, ad05f71 | 86 passed, latency_sweep_short the one known failure |
| `make unit` | ffbd62d | every unit passes; unit-rx again at ad05f71 |
| `make tb-x`, `make tb-x-planted` | ffbd62d, ad05f71 | no unknown output for 200 µs, four planted faults caught |
| `make pytest`, `make tools-test`, `make pins`, `make lint` | ffbd62d | 273 passed, 88 passed, 86 pins, 33 memories on listed crossings |
| `.ci/run` from a clean clone, empty HOME | 41fd928 | 17 of 17 stages in 15 min 32 s |

Two planted faults of tests/mutants.tsv, M03 and M10, lost their lines when
the lines around them moved, so CI at ffbd62d failed its mutants stage. They
left the table, and M12 and M13 were drawn in their place (41fd928); both are
caught.

## 3. Not met or not checked

- Step 2 of the DU-loss sequence can take about 16.6 µs against its 12.4 µs
  when a full port FIFO waits behind a frame on the wire (specification,
  section 11). It was measured at 4.05 µs for a FIFO of 11 copies and 8.13 µs
  for 7 copies behind a 1,482-byte frame in the txport bench; the 16.6 µs case
  was derived, not run. STORE_EMPTY stays within the 30 µs of step 3.
- A launch decided in the 60 ns between the detection and the MAC's view of
  the flag still goes out.
- A filter table write made while the dp clock is stopped, or dp is held in
  reset, for more than the 63-cycle wait reaches the table only as the first
  and last word of that time; the shadow RAM keeps every word for read-back.
- The hardware read-write collision of a block RAM cannot be shown in
  simulation; the race test checks only that no write lands on a word a
  look-up reads.
- `make equiv` was not run; fh_cfg_mirror now also differs from the release
  in refusing a commit during its source reset.

## 4. Later runs at ad05f71

- `make tb-smoke-netlist` first stopped with `DP16KD: width 9/18 or an output
  register or clock inversion is not modelled` at the dp counter table, whose
  9- and 18-bit ports the counter-bank change of 931440c introduced. The
  testbench's block RAM model now keeps such ports as 9-bit lanes (e43ffa3),
  and latency_idle_1522 passes on the netlist (288 checks, 458 s).
- `make latency-sweep`: unchanged, worst 11.363 µs, 5 of 145 frames above
  10 µs, every capture check passed.
- `make coverage`: 96.3 % (4,035 of 4,188 lines); `make ooc`: every unit met.
