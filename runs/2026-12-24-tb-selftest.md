# Testbench Planted Faults with a Write in the DU-Loss Accesses

## 1. Change and run

A write item in traffic now takes the testbench's SPI flag, like a read item,
and write items may run in a stream with a DU loss. A write that would meet
the testbench's own register accesses in the loss stops the run. The new plant
write_in_loss copies du_loss_midframe.stream into the selftest folder with a
port 0 ENABLE write whose CS_N rises 28.7 us into the loss, so the transfer
starts 3 us after the accesses begin. `make tb-selftest` ran at 7b017c8 (RTL
of feb9817) with three jobs.

## 2. Results

Every plant was caught: 13 of 13 on the pins and in the checker, 27 of 27 in
the register port.

```
PASS write_in_loss: caught, the write of 1000 at 130836.0 ns meets the testbench's own accesses
PASS dead_access: caught, ERROR read of 0100 after the du reset returned dead0001
```

Against the testbench before the change the plant fails. As committed, that
testbench refused the stream at start-up. With only that refusal lifted, the
write went through and collided with the testbench's reads:

```
ERROR IRQ_STATUS in the DU loss reads 00000000, expected 00000008
```

du_loss_midframe (388 checks), ingress_toggle (443) and read_far_clock_stopped
(349) pass with the new testbench, and CI passed at c2803c8.

## 3. Not covered

The plant assumes the accesses start 20 us into the loss and the default SPI
half period. If either changes, the plant fails visibly rather than passing.
