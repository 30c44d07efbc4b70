# Out-of-Context Timing of Each Unit

## 1. Run

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --seed 1`, with every clock a third above its target (dp 120 MHz,
tx and du_rx 166 MHz, ctl 66 MHz). The command is `make ooc` (flow/ooc.sh, units
and clocks in flow/ooc_units.txt). The I/O cells (IDDRX1F, ODDRX1F, DELAYG) are
deleted before placement because a unit placed alone has no package pins, so the
register-to-I/O paths are timed only in the full-chip run. Tools: yosys 0.69,
nextpnr-0.11.1.

## 2. Results

The first run used the RTL of commit c2b9887. Two units missed their target.

| Unit | Clock | Target MHz | Fmax MHz | Result | LUT4 | FF | EBR |
|---|---|---:|---:|---|---:|---:|---:|
| fh_rx | rx_clk | 166 | 173.76 | met | 1,871 | 1,426 | 4 |
| | dp_clk | 120 | 177.15 | met | | | |
| fh_store | clk | 120 | 132.00 | met | 9,730 | 6,621 | 66 |
| fh_portpath | clk | 120 | 119.55 | **missed** | 26,947 | 14,252 | 40 |
| | ctl_clk | 66 | 338.18 | met | | | |
| fh_txport (one port) | clk | 166 | 159.67 | **missed** | 1,959 | 1,296 | 2 |
| | dp_clk | 120 | 202.02 | met | | | |
| fh_timebase | clk | 166 | 166.14 | met | 1,317 | 1,124 | 0 |
| fh_time_dp | dp_clk | 120 | 168.10 | met | 223 | 276 | 0 |
| fh_ctl | ctl_clk | 66 | 104.42 | met | 4,870 | 14,685 | 14 |
| | tx_clk | 166 | 176.99 | met | | | |

## 3. Causes and fixes

**Port path.** The worst path started at a filter table RAM output (4.1 ns
clock-to-output, the RAM's output register is not used) and went through five
LUT levels of a 44-bit compare that decides whether an entry passes everything:

```
Info:   clk-to-q  4.10  4.10 Source port[6].filter.table_memory.0.0.DOA6
Info:    routing  1.00  5.10 Net port[6].filter.table_read_data[6]
...
Info:      setup  0.00  8.36 Source port[6].filter.whole_by_config_TRELLIS_FF_Q.DI
Info: 5.00 ns logic, 3.37 ns routing
```

The compare now happens at the table write, on the 50 MHz ctl clock, and each
table word carries the result as one bit, so one LUT remains after the RAM.

**Transmit port.** The worst path ran from the MAC's copy index through the
64-way multiplexer of the sequence-ID used bits into the sequence-ID register.
The read now takes two registered cycles. The MAC samples the ID three cycles
after it sets the index, while the launch gate prepares, which the transmit
unit test (734 checks) confirms.

Both units were run again at commit a127a64.

| Unit | Clock | Target MHz | Before | After |
|---|---|---:|---:|---:|
| fh_portpath | clk | 120 | 119.55 | 125.31 |
| fh_txport | clk | 166 | 159.67 | 177.12 |

Every unit now meets its out-of-context target on seed 1. The other seeds were
not run for every unit. The transmit port was also run on seeds 1 to 4 while its
FIFO was being changed (145 to 156 MHz before the FIFO change, 160 to 176 MHz
after it), and the time base has only 0.14 MHz in hand on seed 1.

## 4. Not checked

Seeds 2 to 4 for most units, the I/O cells, and the fh_pipe stage added after
this run (commit after a127a64), which sits between the receive unit and the
store in the top level only.

## 5. Re-run of the changed units at commit 5b84c67

Three units changed after a127a64: the register port (configuration crossings
without a hold copy, the write wait, the clock monitor without a reset), the
transmit port (the hold and idle flags of the soft tx reset) and the receive
unit (213 sections, a room check of 217 records). They were run again with
`flow/ooc.sh build/ooc3 1 fh_ctl fh_txport fh_rx`, seed 1, the same clocks.

| Unit | Clock | Target MHz | Fmax at a127a64 | Fmax at 5b84c67 | LUT4 | FF | EBR |
|---|---|---:|---:|---:|---:|---:|---:|
| fh_rx | rx_clk | 166 | 173.76 | 176.27 | 1,871 | 1,426 | 4 |
| | dp_clk | 120 | 177.15 | 195.50 | | | |
| fh_txport (one port) | clk | 166 | 177.12 | 177.24 | 1,958 | 1,307 | 2 |
| | dp_clk | 120 | 202.02 | 203.79 | | | |
| fh_ctl | ctl_clk | 66 | 104.42 | 111.58 | 4,993 | 11,065 | 14 |
| | tx_clk | 166 | 176.99 | 183.69 | | | |

The register port holds 3,620 fewer flip-flops (14,685 before). Its worst ctl
path runs from the shadow RAM output to the read-result register (8.96 ns at a
15.15 ns target).
