.. ===========================================================================
.. clocks_resets.rst : clocks, resets and clock-domain crossings
.. ===========================================================================

=========================================
Clocks, Resets and Clock-Domain Crossings
=========================================

1 Clocks
========

The multiplexer runs on five clocks. Four of them clock fabric logic, and tx90
clocks only the ten TXC output registers in the I/O cells. The DU receive clock
comes from the DU PHY, and the others come from two PLLs fed by the 25 MHz
reference on pin A6. The clocks are listed below with the names nextpnr gives
their global nets.

.. list-table::
   :header-rows: 1
   :widths: 8 26 18 36

   * - Clock
     - Source
     - Frequency
     - nextpnr net
   * - du_rx
     - DU PHY RXC, pin L19
     - 125 MHz ±100 ppm
     - ``$glbnet$du_rxc$TRELLIS_IO_IN``
   * - tx
     - PLL A, CLKOP
     - 125 MHz
     - ``$glbnet$tx_clk``
   * - tx90
     - PLL A, CLKOS
     - 125 MHz, 90° after tx
     - ``$glbnet$tx90_clk``
   * - ctl
     - PLL A, CLKOS2
     - 50 MHz
     - ``$glbnet$ctl_clk``
   * - dp
     - PLL B, CLKOP
     - 90 MHz
     - ``$glbnet$dp_clk``

The PLL settings of the RTL are given in the following table. Both PLLs feed back
from CLKOP, so the output frequency is the reference times CLKFB_DIV over
CLKI_DIV, and the VCO runs at that frequency times CLKOP_DIV.

====== ======== ========= ========== ======= =========================================
PLL    CLKI_DIV CLKFB_DIV VCO        Output  Divider and phase
====== ======== ========= ========== ======= =========================================
A      1        5         500 MHz    CLKOP   DIV 4, CPHASE 1: tx
A                                    CLKOS   DIV 4, CPHASE 2: tx90, one VCO period (2 ns)
                                             after tx
A                                    CLKOS2  DIV 10, CPHASE 4: ctl
B      5        18        450 MHz    CLKOP   DIV 5, CPHASE 2: dp
====== ======== ========= ========== ======= =========================================

The constraints file sets 25 MHz on ref_clk and 125 MHz on du_rxc, and nextpnr
derives the PLL outputs from their FREQUENCY_PIN attributes. nextpnr finds no
common driver for any two clock nets, so it treats every pair as unrelated and
times no path between two clocks against a period. Every crossing is therefore
bounded after routing, as given in section 4.

tx90 has no crossing. Its ODDRX1F registers take the constants 1 and 0, so TXC
is tx delayed by 2 ns, and the TXD and TX_CTL registers of the same port are
clocked by tx. nextpnr reports tx90 as a clock without interior paths.

2 Resets
========

Each domain has one reset synchronizer of three flip-flops. Its input is
asserted asynchronously and sets the whole chain at once, and the chain releases
the reset on the third edge of its clock after the input falls. The chain is
also set by configuration, so every domain is in reset from its first edge. The output is a
register of the domain, so both edges of the reset reach the logic through paths
that nextpnr times in the domain's own clock. Units far from the synchronizer
take a registered copy of the reset one cycle later, which is also a path of the
domain. The synchronizers and their causes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 44 30

   * - Domain
     - Synchronizer
     - Asserted by
     - Registered copies
   * - ctl
     - ``clocks.sync_ctl``
     - RESET_N low, PLL A unlock
     - none
   * - tx
     - ``clocks.sync_tx``
     - RESET_N low, PLL A unlock, soft tx reset applied between frames (tx)
     - each transmit port
   * - dp
     - ``clocks.sync_dp``
     - RESET_N low, PLL B unlock, soft dp reset (ctl)
     - each port's filter and queue, each read engine, each transmit port's dp side
   * - du_rx
     - ``clocks.sync_du``
     - RESET_N low, DU clock lost or not yet stable (ctl clock monitor), soft du_rx reset (ctl)
     - the receive unit

The destination side of each quasi-static bus with its own reset also takes a
registered copy of its domain's reset. The soft tx reset crosses from ctl as a
toggle pulse and is applied by tx logic once every MAC is between frames
(specification, section 10).

Reset assertion is the only asynchronous path into a domain that is not a
synchronizer input. It has no timing requirement, because the chain sets without
the clock and releases through two further flip-flops. The flip-flops of the
crossings themselves have no reset, so a reset of one side never clears a value
that the other side is sampling.

Every flip-flop and RAM whose first value can reach a register, a counter, a
history, a pin or a design assertion is either reset or given a power-on value
equal to the one configuration gives it (0 unless stated). Event flags, commit
and start pulses start low. A configuration mirror takes no commit while the
registered copy of its source reset is set, which holds from configuration to
the first release, so only a host write is ever sent.

3 Crossing Blocks
=================

Every path between two clocks passes through one of five blocks. The block and
the quantity that must arrive within one destination period are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Block
     - Mechanism
     - Path that must settle
   * - fh_sync_bit
     - two flip-flops, no reset, ``async_reg``
     - input to the first stage
   * - fh_sync_pulse
     - source toggle, synchronized and edge-detected
     - toggle to the first stage
   * - fh_cfg_mirror
     - source register held stable while busy, request toggled one source cycle after the commit, acknowledge toggle, capture two destination cycles after the toggle is seen, capture enable also given to registers kept beside the slice
     - every captured bit, within three destination cycles
   * - fh_cfg_sync
     - as fh_cfg_mirror, with a hold register of its own, loaded in the commit cycle
     - as fh_cfg_mirror
   * - fh_async_fifo
     - Gray read and write pointers through fh_sync_bit, level flush handshake, dual-clock RAM
     - each pointer bit, and so the skew between bits

A Gray pointer or Gray count changes one bit per source cycle, so it stays
coherent when every bit arrives within one period of the faster clock of the
pair. The same bound covers a capture, which has three destination cycles, and a
held bridge request, which is stable from one ctl cycle before its toggle until
the answer returns. The far side of a bridge copies the held request into
registers of its own clock in the cycle before it asks, when the request has been
stable for one ctl cycle and two far cycles. The counter banks and the
time-of-day read then decode it within their own domain. An egress history
count is requested the same way: the history number is held from one ctl cycle
before the request toggle, and the count sampled in tx is held until the next
request. The RAM of a FIFO or history is read only at addresses whose write has
crossed with the pointer or count, and nextpnr times no path through the array.
Every other RAM is written and read on one clock. The lint stage checks this on
the elaborated design with ``tools/check_mem_clocks.py``, which fails on a RAM
whose write and read clocks differ unless it is one of the FIFOs and histories
of section 4.

4 Crossings
===========

Every crossing instance of the RTL is listed in the following table, with its
direction and its bound. A bound of one period is the period of the faster clock
of the pair: 8 ns for every pair with tx or du_rx, 11.1 ns for ctl and dp. The
instance names are those of the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 18 40 16

   * - Crossing
     - Direction
     - Instances
     - Bound
   * - DU data FIFO, 72 × 512
     - du_rx → dp
     - ``rx.data_fifo``: sync_write_pointer, sync_request
     - one period
   * - 
     - dp → du_rx
     - ``rx.data_fifo``: sync_read_pointer, sync_acknowledge, sync_read_reset
     - one period
   * - DU record FIFO, 72 × 512
     - du_rx ↔ dp
     - ``rx.record_fifo``, as the data FIFO
     - one period
   * - Port data FIFOs, 72 × 512
     - dp → tx
     - ``ports[0..9].txport.port_fifo``: sync_write_pointer, sync_request
     - one period
   * - 
     - tx → dp
     - ``ports[0..9].txport.port_fifo``: sync_read_pointer, sync_acknowledge, sync_read_reset
     - one period
   * - Port record FIFOs, 1 × 16
     - dp ↔ tx
     - ``ports[0..9].txport.record_fifo``, as the data FIFOs
     - one period
   * - Configuration mirror, dp globals
     - ctl → dp
     - ``ctl.dp_global_crossing``
     - one period
   * - Configuration mirror, tx guard
     - ctl → tx
     - ``ctl.tx_guard_crossing``, from the held tx word
     - one period
   * - Configuration mirror, per port
     - ctl → dp, ctl → tx
     - ``ctl.port_crossings[0..9]``: dp_port_crossing, tx_port_crossing, and beside it da, sa and vlan_id, loaded from the held tx word under its field bits
     - one period (note 1)
   * - U-plane compression default
     - ctl → du_rx
     - ``ctl.rx_cfg_crossing`` (fh_cfg_sync)
     - one period
   * - TOD_NEXT_SEC and TRIM
     - ctl → tx
     - ``ctl.tod_crossing``, ``ctl.trim_crossing`` (fh_cfg_sync)
     - one period
   * - eAxC remap table writes
     - ctl → tx
     - ``ports[0..9].txport.remap_sync`` (fh_cfg_sync)
     - one period
   * - Filter table writes
     - ctl → dp
     - ``ctl.filter_crossing`` (fh_cfg_sync, 36 bits), one FILTER_A or FILTER_B word
     - one period
   * - Time snapshot
     - tx → dp
     - ``time_dp.sync_snapshot`` (fh_cfg_sync, 50 bits)
     - one period
   * - Gray time T64, 24 bits, and valid flag
     - tx → dp
     - ``time_dp.sync_t64``, ``time_dp.sync_valid``
     - one period
   * - du_rx and tx resets into dp
     - du_rx → dp, tx → dp
     - ``sync_dp_inputs``
     - one period
   * - DU-loss flush and Gray epoch, 4 bits, into the ports
     - dp → tx
     - ``ports[n].txport.sync_du_flush`` from ``du_flush`` and ``flush_epoch``, one for all ports after synthesis merges them. The flag falls five dp cycles after the epoch moves, so no port sees it low with the old epoch.
     - one period
   * - Ingress gate and numerology into du_rx
     - dp → du_rx
     - ``sync_du_inputs``
     - one period
   * - Reset synchronizers
     - pins, ctl, tx → each domain
     - ``clocks.sync_ctl``, ``sync_tx``, ``sync_dp``, ``sync_du``
     - none, asynchronous assertion
   * - Soft tx reset
     - ctl → tx
     - ``clocks.sync_soft_tx`` (fh_sync_pulse)
     - one period
   * - DU clock activity toggle
     - du_rx → ctl
     - ``ctl.clock_monitor.sync_activity``
     - one period
   * - DU reset request
     - ctl → du_rx
     - into ``clocks.sync_du``
     - none, asynchronous assertion
   * - Status into ctl, 10 bits
     - dp → ctl, tx → ctl, pins and PLL lock → ctl
     - ``ctl.sync_status``
     - one period, none from pins and lock flags
   * - Time step pulse
     - tx → ctl
     - ``ctl.sync_time_step`` (fh_sync_pulse)
     - one period
   * - Register bridges, toggles and far reset
     - ctl ↔ du_rx, dp, tx
     - ``ctl.bridges[0..2].bridge``: sync_request, sync_answer, sync_far_reset
     - one period
   * - Register bridges, held request
     - ctl → du_rx, dp, tx
     - request_addr and request_write into far_request_addr and far_request_write
     - one period
   * - Register bridges, held answer
     - du_rx, dp, tx → ctl
     - answer_data and answer_ok into ctl_data and ctl_ok
     - one period
   * - Ingress history, record count
     - du_rx → ctl
     - ``ctl.histories[0].history.gray_count``: sync_count, 32-bit Gray
     - one period
   * - Egress history counts, toggles
     - ctl → tx, tx → ctl
     - ``ctl``: sync_count_request, sync_count_answer
     - one period
   * - Egress history counts, held history number
     - ctl → tx
     - count_select into count_held
     - one period
   * - Egress history counts, held count
     - tx → ctl
     - count_held into count_data
     - one period
   * - Header histories, read register clear
     - ctl → du_rx, ctl → tx
     - RSTB of each history RAM
     - one period
   * - Pins into synchronizers
     - pins → tx, pins → ctl
     - ``sync_pps``, ``ctl.spi.sync_pins``, ``ctl.mdio_masters[0..2].master.sync_mdio``
     - none, asynchronous inputs

Note 1. A load of da, sa or vlan_id waits while the port's MAC reads them for
a copy's header, so the held tx word is taken up to 0.3 us after the capture.
It stays stable for that long, because the register file changes it only for
the next register write, and a write needs a whole SPI data word (2.56 us at
12.5 MHz). The bound of the path is unchanged.

The history RAMs are 36 bits wide, so they are used as pseudo-dual-port RAMs,
and nextpnr times their RSTB input against the write clock, although the speed
grade's data samples it on CLKB (ctl). The clear of the read register is a ctl
path and is bounded with the pair all the same.

5 Routed Check
==============

nextpnr-ecp5 accepts ``BLOCK RESETPATHS`` and ``BLOCK ASYNCPATHS`` in the
constraints file without a message and without effect, and it has no maximum
delay between clocks. Reset nets stay timed paths: the worst dp path of several
runs starts at the dp reset, and the reset synchronizer inputs appear as
``<async>`` and ctl paths in every report. The constraints file therefore holds
neither command, and the bounds are checked on the routed design instead.

After each place and route, ``tools/check_crossings.py`` reads the report's
detailed net timings and takes every arc whose launch and capture clocks differ.
Each arc must match one row of its crossing table, by its sink and, for a
quasi-static bus, by its driver, and its clock pair must be one the row names.
Arrival plus the sink's setup time (0.287 ns on LSR, 0.449 ns on RSTB, none on M,
DI and CE) is compared with the bound. Reset assertions, pins into synchronizers
and outputs to pins are listed without a bound. The check fails on an arc it
cannot classify, an arc from an unexpected clock, a bound exceeded, a crossing of
the table missing from the report, and a clock pair whose worst path in
nextpnr's report is longer than every arc found for it.

nextpnr names one launch clock per net. Where a net carries arrivals from several
clocks, as at the counter banks' held registers (ctl request and far-side
logic), an arrival is taken as a crossing from each clock of the row whose worst
reported path to the capture clock is at least as long, and as a path of the
capture clock otherwise.

The check was run on the twelve routed runs of the place-and-route records. Every
arc was classified and every bounded arc met its bound. The least margin of each
run is given below.

=========== ==== ====== ============================================= ======= =====
Commit      Seed Arcs   Least margin at                               Delay   Bound
=========== ==== ====== ============================================= ======= =====
5b84c67     1    5,211  bridge held request (ctl → du_rx)             6.253   8.000
5b84c67     2    5,210  bridge held request                           6.119   8.000
5b84c67     3    5,292  bridge held request                           6.714   8.000
5b84c67     4    5,211  bridge held request                           5.908   8.000
aa5ec24     1    5,211  bridge far reset                              5.959   8.000
aa5ec24     2    5,299  history read register clear                   6.218   8.000
7263560     1    5,213  bridge held request                           7.011   8.000
7263560     2    5,214  bridge held request                           6.611   8.000
65359f6     1    5,214  bridge held request                           7.032   8.000
65359f6     2    5,273  bridge held request                           6.330   8.000
165c738     1    5,211  bridge held request                           6.410   8.000
165c738     2    5,305  bridge held request                           7.132   8.000
=========== ==== ====== ============================================= ======= =====

6 Hold
======

nextpnr-ecp5 0.11.1 checks hold after routing. Its final timing analysis runs
with minimum delays and clock skew, and it compares the least arrival at every
register input with the input's hold time, for launches on the same clock or on
a clock it finds related. The hold figures come from the speed-8 timing database.
The largest are given below with the least clock-to-output time.

======================================= ========
Figure                                  ns
======================================= ========
Slice flip-flop clock to Q, minimum     0.328
Slice DI and M hold                     0.232
Slice CE hold                           0.116
Slice LSR hold                          0
LUT RAM WAD hold                        0.278
DP16KD input hold, largest (WEB)        0.323
======================================= ========

A violation is printed as ``N Hold/min time violations (showing 10 worst
paths):`` followed by ``ERROR: Hold/min time violation for clock ...`` or ``for
path ...``, and nextpnr exits with an error. With no violation nothing is
printed, and the JSON report has no hold section. A probe design placed and
routed here, with a second clock taken from the first through eight LUTs, gave
one violation with ``clk-skew`` and ``clk-to-clk`` steps, a 0.33 ns clock to Q
and a 0.23 ns hold. It was reported for the pair whose launch clock is the late
one, which is the direction without a hold risk, so nextpnr's sign of the delay
between related clocks cannot be trusted. The design has no related clocks.

nextpnr gives a global clock net no delay on this device, so the skew of every
same-clock path is zero in its analysis, and a flip-flop's minimum clock to Q is
above every hold figure. The skew is therefore added outside nextpnr. The
primary clock skew of the ECP5 and ECP5-5G Family Data Sheet could not be
read here, so the figure below is an assumption.

======================================= ======== ==========
Figure                                  ns       Kind
======================================= ======== ==========
Largest hold figure (DP16KD WEB)        0.323    cell
Primary clock skew within the device    0.450    assumed
Least same-clock arrival required       0.773
======================================= ======== ==========

The four slices of a logic tile take their clocks from the tile's own clock
wires, so two flip-flops of one tile see the same edge, and no skew is added
between them. Every other pair of registers on one clock gets the full skew,
also two tiles on one row branch, since a smaller figure for them would need a
source and none is at hand. The data sheet could not be read, and the Trellis
timing database holds cell and interconnect delays but no delay of the clock
network.

``tools/pnr_summary.py`` fails on any hold line in the log. It then takes every
register input launched by its own clock from the detailed net timings of
``report.json``, with its smallest minimum delay, and requires that delay to
exceed the input's hold figure plus the skew. With the routed netlist (``make
pnr`` passes it) each slice flip-flop input gets its own hold figure from the
table above and the tile rule applies. Without it, every input gets the largest
hold figure and the full skew, 0.773 ns. For each clock the summary prints the
input with the least margin and the number of inputs without margin, and it
fails when any input has none. Nets driven by the delay-line output of
the I/O logic (INDD) are left out. nextpnr gives that output a fixed 0.5 ns
clock-to-out, but the data on it comes from a pin, and its timing is budgeted
at the pins (interface timing budgets, section 2).

In the twelve routed runs before this rule nextpnr reported no hold violation,
and the least same-clock arrival was 0.413 ns, at a DP16KD address input in dp.
Against 0.773 ns it misses by 0.360 ns, so those runs fail the rule. The 0.600
ns that nextpnr reports at the DU receive registers is the delay-line output,
which is left out. The place-and-route records give the result of the rule for
each run since.
