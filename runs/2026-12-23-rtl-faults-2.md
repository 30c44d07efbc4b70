# Three RTL Faults of c06ba7d Mended in One Change

## 1. Faults and fixes

Three faults of c06ba7d were found by tests on the top-level pins. Each was
mended at its cause in feb9817, and each has a test that fails on c06ba7d and
passes from feb9817 on. The netlist of feb9817 was laid out once
(runs/2026-12-23-pnr-feb9817.md).

| Fault | Cause | Fix | Test that failed before |
|---|---|---|---|
| A soft du_rx reset: the MACs still started the copies waiting in their port FIFOs | du_flush was flush_all && du_loss_dp, two dp cycles for a soft reset, and the MAC dropped only a copy that reached its decision while the flag was high, long before the copies behind the frame on the wire | dp keeps a 4-bit Gray epoch of ended DU-loss sequences, which the read engine writes into each copy's header and which crosses into the ports beside du_flush; du_flush spans the whole sequence and falls five dp cycles after the epoch moves; the MAC drops, and counts in tx_flushed, every copy of an earlier epoch | reset_du_waiting_copy (top level) |
| A copy counted nowhere when a DU loss met its hand-over to the read engine | the walker turned to flush mode at W_HEAD_OUT and W_OUT without a count, after the copy count had let the copy go; the slice was emptied at the drain, and the engine dropped heads and shapes it took while draining, both uncounted | the queue counts a whole copy whose head, and a piece whose shape, the engine has not taken (waiting out I_RESOLVE, whose count shares the strobe); the slice is no longer emptied at a drain, and the engine counts a head or shape it takes and drops; the dp flushed line sums the two sources | du_loss_handover_sweep (top level), port queue: DU-loss flush at the hand-over (portpath bench) |
| Port queue link RAM read and written at one entry in one cycle | the refill read after W_DONE did not wait out I_COMMIT, which links the class tail, the entry the refill reads when the class held two copies | no walker read shares a cycle with I_COMMIT (W_READ waits) | port queue: refill read against a commit (portpath bench, with a block RAM collision model) |

Lines from the failing runs on c06ba7d:

```
FAIL counter port0.tx_frames (1040) reads 10, predicted 8
FAIL counter port0.tx_flushed (104c) reads 5, predicted 7
FAIL counter port6.tx_flushed (1c4c) reads 126, predicted 128
FAIL [port queue: DU-loss flush at the hand-over] DU-loss flush counted 2 copies, 3 were not taken (flush at 1, whole then whole, engine ready for the take alone)
%Error: fh_port_queue.sv:1278: Assertion failed in tb_portpath.queue: fh_port_queue: link RAM read and write meet at 1
FAIL [...] refilled head of copy 1: slot 1403 addr 2103 air 5016, expected 643 2103 5016
```

reset_du_waiting_copy failed with 74 checks (every port sent the 674-byte
copy behind its long one with a good FCS, and on ports 6 to 9 counted the
waiting first piece in tx_bad_frame). du_loss_handover_sweep counted 9 copies
nowhere on 7 of 10 ports; a probe placed them in W_HEAD_OUT (2), in the slice
with the engine idle (2), and between W_TAKE and the engine's SHAPE state (5).
The portpath bench failed 233 of its 528 flush runs and hit the collision at
one offset of every configuration with a whole tail copy.

## 2. Results

| Run | Commit | Result |
|---|---|---|
| `make tb` | feb9817 (86 cases), 32f572c (88) | 86 and 88 passed, latency_sweep_short the known failure; reset_du_waiting_copy (338 checks) and du_loss_handover_sweep (418 checks) pass |
| unit-store, unit-sched, unit-txport, unit-portpath | feb9817, 32f572c | pass (portpath with the two new tests, 664,943 checks) |
| `make tb-x`, `make tb-x-planted` | feb9817 | no unknown output for 200 µs, four planted faults caught |
| `make lint` | feb9817 | pass, 33 memories on listed crossings |
| `make pytest` | d8aa210 | 276 passed |
| `.ci/run` from a clean clone, empty HOME | 32f572c, 71c1c12 | 17 of 17 stages in 26 min 7 s beside four place-and-route runs on the same cores, and in 20 min 54 s alone |
| `make ooc` | 77a80c6 | every unit a third above its clock; fh_store 125.39, fh_portpath 131.73 (120), fh_txport 176.43 (166) MHz |
| `make coverage` | 77a80c6 | 96.4 % (4,074 of 4,228 lines), the port queue 97.6 % (562 of 576) |
| `make tb-smoke-netlist` | feb9817 netlist | latency_idle_1522 passes, 288 checks, 694 s |
| `make latency-sweep` | a7b033d | unchanged: worst 11.363 µs, 5 of 145 frames above 10 µs |
| `make fullrate TB_JOBS=3` | 8ac49a7 | 3 of 3 (6,638, 19,748 and 10,058 checks), 7 min 32 s |

The commits from feb9817 to 8ac49a7 change no RTL, so these runs are of the
mended design.

```
PASS line coverage 4074 of 4228 RTL lines, 96.4 %, required 90 %
PASS latency_idle_1522: checker 288 passed, 0 failed, 694 s
latency_sweep_narrow: ... worst 11.363 us (port 5, section 1 of 90 at byte 33 of the 1278-byte U-plane frame at 2237.5 us)
```

The header's epoch takes four of its six spare bits. The MAC tells a stale
copy from a registered compare set when it takes the header, so the
decision's inputs gain no logic level.

## 3. Not met or not checked

- A copy meets at most nine sequences before the epoch would wrap after 16;
  this is derived (specification, section 11), not simulated.
- A launch decided in the 60 ns between the detection and the port's view of
  the flag still goes out, as before.
- Step 2 can still take about 16.6 µs against its 12.4 µs (known issue 14).
- `make equiv` was not run; fh_tx_mac now has a new input, so it cannot equal
  the release.
- A soft du_rx reset and a DU clock loss in one stream are refused by the
  testbench, because both need the SPI port, so du_loss_handover_sweep uses
  clock losses alone.
