.. ===========================================================================
.. interface.rst : pins, registers, tables and colliding requests
.. ===========================================================================

=========================
Host and Device Interface
=========================

1 Design
========

The host reaches the multiplexer through an SPI register port on the 50 MHz ctl
clock. Every register is 32 bits wide and has a 16-bit word address. Registers
that configure the datapath are written in ctl and copied into the du_rx, dp and
tx domains after every write. DA, SA, VLAN and GUARD, which only tx uses, are
held in tx alone, and ctl keeps a copy of every register for read-back. Counters are kept in read-modify-write RAMs in the
domain that counts them and are read through a bridge into that domain. The
header histories are written in their source domain and read on the ctl clock
alone, so they stay readable when the datapath hangs. Three MDIO masters, the
DU clock monitor and the interrupt line complete the control block.

2 Pins
======

The device has 86 signal pins. The RU PHYs sit on the left (banks 7 and 6) and
right (banks 2 and 3) edges, the DU PHY on the lower balls of bank 3 with its
receive clock on the clock-capable ball PCLKT3_0, not at the bottom edge that
the requirements ask for (pin and bank plan, section 2), and the register port, PPS,
reference and reset on bank 0 at the top. Banks 2, 3, 6 and 7 run at 2.5 V and bank
0 at 3.3 V. Bank 1 is left free at 2.5 V for an added RU port. RU port p uses
``ru_txd[4p+3:4p]``, and RU management bus 0 serves ports 0 to 4, bus 1 ports 5 to 9.
The constraints file holds the same plan, and ``make pins`` checks the two against
the package data. The table below is generated from the constraints file by
``tools/pin_table.py``.

=============== =============== ======== ==== ==== =============
Pin             Direction       Standard Bank Ball Function
=============== =============== ======== ==== ==== =============
ref_clk         in              LVCMOS33 0    A6   ULC_GPLL1T_IN
reset_n         in              LVCMOS33 0    B6   ULC_GPLL1C_IN
pps             in              LVCMOS33 0    E6
spi_sclk        in              LVCMOS33 0    E7
spi_cs_n        in              LVCMOS33 0    D7
spi_mosi        in              LVCMOS33 0    C6
spi_miso        out, tri-state  LVCMOS33 0    C7
irq_n           out, open drain LVCMOS33 0    E8
du_rxc          in              LVCMOS25 3    L19  PCLKT3_0
du_rxd[0]       in              LVCMOS25 3    L20  PCLKT3_1
du_rxd[1]       in              LVCMOS25 3    M20  PCLKC3_1
du_rxd[2]       in              LVCMOS25 3    M19  PCLKC3_0
du_rxd[3]       in              LVCMOS25 3    L18  GR_PCLK3_1
du_rx_ctl       in              LVCMOS25 3    M18
du_mdc          out             LVCMOS25 3    L17
du_mdio         inout           LVCMOS25 3    L16  GR_PCLK3_0
du_phy_rst_n    out             LVCMOS25 3    N16
du_phy_int_n    in              LVCMOS25 3    M17
ru_txc[9]       out             LVCMOS25 3    N19
ru_txd[36]      out             LVCMOS25 3    N20
ru_txd[37]      out             LVCMOS25 3    P19
ru_txd[38]      out             LVCMOS25 3    P18
ru_txd[39]      out             LVCMOS25 3    P20
ru_tx_ctl[9]    out             LVCMOS25 3    R20
ru_txc[5]       out             LVCMOS25 2    C18  URC_GPLL0T_IN
ru_txd[20]      out             LVCMOS25 2    D17  URC_GPLL0C_IN
ru_txd[21]      out             LVCMOS25 2    E16
ru_txd[22]      out             LVCMOS25 2    F16
ru_txd[23]      out             LVCMOS25 2    D18
ru_tx_ctl[5]    out             LVCMOS25 2    E17
ru_txc[6]       out             LVCMOS25 2    E18
ru_txd[24]      out             LVCMOS25 2    F18
ru_txd[25]      out             LVCMOS25 2    F17
ru_txd[26]      out             LVCMOS25 2    G18
ru_txd[27]      out             LVCMOS25 2    G16
ru_tx_ctl[6]    out             LVCMOS25 2    H16
ru_txc[7]       out             LVCMOS25 2    H18
ru_txd[28]      out             LVCMOS25 2    H17
ru_txd[29]      out             LVCMOS25 2    J17
ru_txd[30]      out             LVCMOS25 2    J16
ru_txd[31]      out             LVCMOS25 2    K16
ru_tx_ctl[7]    out             LVCMOS25 2    K17
ru_txc[8]       out             LVCMOS25 2    C20
ru_txd[32]      out             LVCMOS25 2    D19
ru_txd[33]      out             LVCMOS25 2    D20  VREF1_2
ru_txd[34]      out             LVCMOS25 2    E19
ru_txd[35]      out             LVCMOS25 2    E20
ru_tx_ctl[8]    out             LVCMOS25 2    F19
ru_mdc[1]       out             LVCMOS25 2    F20
ru_mdio[1]      inout           LVCMOS25 2    G20
ru_phy_rst_n[1] out             LVCMOS25 2    G19  GR_PCLK2_1
ru_phy_int_n[1] in              LVCMOS25 2    H20
ru_txc[0]       out             LVCMOS25 7    A4   ULC_GPLL0T_IN
ru_txd[0]       out             LVCMOS25 7    A5   ULC_GPLL0C_IN
ru_txd[1]       out             LVCMOS25 7    B5
ru_txd[2]       out             LVCMOS25 7    C5
ru_txd[3]       out             LVCMOS25 7    C4
ru_tx_ctl[0]    out             LVCMOS25 7    B4
ru_txc[1]       out             LVCMOS25 7    A3
ru_txd[4]       out             LVCMOS25 7    B3
ru_txd[5]       out             LVCMOS25 7    E4
ru_txd[6]       out             LVCMOS25 7    D5
ru_txd[7]       out             LVCMOS25 7    C3
ru_tx_ctl[1]    out             LVCMOS25 7    D3
ru_txc[2]       out             LVCMOS25 7    F4
ru_txd[8]       out             LVCMOS25 7    E3
ru_txd[9]       out             LVCMOS25 7    E5
ru_txd[10]      out             LVCMOS25 7    F5
ru_txd[11]      out             LVCMOS25 7    A2
ru_tx_ctl[2]    out             LVCMOS25 7    B1
ru_txc[3]       out             LVCMOS25 7    B2   VREF1_7
ru_txd[12]      out             LVCMOS25 7    C2
ru_txd[13]      out             LVCMOS25 7    C1
ru_txd[14]      out             LVCMOS25 7    D1
ru_txd[15]      out             LVCMOS25 7    D2
ru_tx_ctl[3]    out             LVCMOS25 7    E1
ru_mdc[0]       out             LVCMOS25 7    H4   GR_PCLK7_1
ru_mdio[0]      inout           LVCMOS25 7    G5
ru_phy_rst_n[0] out             LVCMOS25 7    H5   GR_PCLK7_0
ru_phy_int_n[0] in              LVCMOS25 7    H3
ru_txc[4]       out             LVCMOS25 6    G2   PCLKT6_1
ru_txd[16]      out             LVCMOS25 6    F1   PCLKC6_1
ru_txd[17]      out             LVCMOS25 6    H2   PCLKT6_0
ru_txd[18]      out             LVCMOS25 6    G1   PCLKC6_0
ru_txd[19]      out             LVCMOS25 6    J4   GR_PCLK6_0
ru_tx_ctl[4]    out             LVCMOS25 6    J5
=============== =============== ======== ==== ==== =============

3 SPI register port
===================

3.1 Protocol
------------

The port is an SPI slave in mode 0 (SCLK idles low, data are sampled on the
rising edge), most significant bit first. Every transfer starts with CS_N
falling and carries a command byte and a 16-bit address. The commands are given
in the following table.

======= ======= =============================================================
Command Name    Bits after the command byte
======= ======= =============================================================
0x02    Write   address (16), then data words (32 each) on MOSI
0x03    Read    address (16), 16 dummy clocks, then data words (32 each) on
                MISO
other   none    ignored until CS_N rises, MISO stays low
======= ======= =============================================================

A write takes effect when the 32nd bit of its data word has been clocked in.
A read returns the register value sampled during the dummy clocks. Both
commands continue as a burst while CS_N stays low: each further 32-bit word goes
to, or comes from, the next address. In a read burst, word n + 1 is sampled
when word n starts to shift out, so each word is the value of its register at
most one word time before it is sent. A write word cut short by CS_N rising is
discarded. MISO is driven only while CS_N is low and is low outside the read
data.

SCLK, CS_N and MOSI are oversampled by the ctl clock through two-flop
synchronizers, so SCLK has no phase relation to any internal clock. MISO
changes right after a rising SCLK edge is detected rather than at the falling
edge, because the synchronizer delay of 40 to 60 ns would use up the low half of
a 12.5 MHz SCLK.

3.2 Timing
----------

The timing figures below hold at the ctl clock of 50 MHz. Output delay
(t_co) is the pad delay of the board, assumed at 10 ns at most.

======================================== ============ ==========
Parameter                                Value        Note
======================================== ============ ==========
SCLK frequency                           12.5 MHz max
SCLK high time, low time                 40 ns min
CS_N low to first SCLK rising edge       40 ns min
last SCLK rising edge to CS_N high       40 ns min
CS_N high between transfers              80 ns min
MOSI setup to SCLK rising edge           10 ns min
MOSI hold after SCLK rising edge         30 ns min
MISO valid after SCLK rising edge        60 ns + t_co bit for the
                                         max          next edge
MISO hold after SCLK rising edge         40 ns min
MISO driven after CS_N falls             60 ns max
MISO released after CS_N rises           t_co max     not clocked
Register read latency, worst case        1.0 us       inside the
                                                      dummy clocks
======================================== ============ ==========

At 12.5 MHz the master sees MISO 10 ns before its sampling edge, less its own
setup time. A master that needs more runs SCLK slower.

3.3 Resets at the port
----------------------

A ctl reset abandons the transfer in progress. After the reset the slave
ignores SCLK until it has seen CS_N high, so the first transfer that starts
after the reset is decoded from its first bit.

4 Register map
==============

4.1 Access types
----------------

The access types used in the register tables are listed below. A bit that is
not named in a table reads 0 and ignores writes. An address that is not named
reads 0 and ignores writes.

====== ===================================================================
Type   Meaning
====== ===================================================================
RW     read and write, reads return the last value written
RO     read only, writes are ignored
W1C    write 1 to clear, writes of 0 have no effect
WC     cleared by a write of any value
WP     write 1 for a single-cycle pulse, reads 0
====== ===================================================================

Configuration registers (RW) and tables keep their values through every domain
reset, ctl included. Only configuration of the device sets their reset values.

4.2 Global registers
--------------------

The global registers are listed in the following table.

========== =============== ====== ============ =================================
Address    Name            Access Reset        Contents
========== =============== ====== ============ =================================
0x0000     ID              RO     0x46484D58   device identifier "FHMX"
0x0001     VERSION         RO     0x00010000   register map version 1.0
0x0002     CONTROL         RW/WP  0x00000000   soft resets, ingress enable
0x0003     STATUS          RO     see 4.3      clocks, time, store, resets
0x0004     IRQ_STATUS      W1C    0x00000001   latched interrupt events (see 4.3)
0x0005     IRQ_MASK        RW     0x00000000   interrupt enables
0x0006     DROPPED         WC     0x00000000   writes dropped at a domain in
                                               reset
0x0007     PHY_CONTROL     RW/RO  0x00000000   PHY resets and interrupt inputs
0x0008     NUMEROLOGY      RW     0x00000000   bit 0: mu (0 = 15 kHz, 1 = 30 kHz)
0x0009     HORIZON         RW     0x00000000   bits 15:0: horizon, 64 ns units
0x000A     GUARD           RW     0x00000100   bits 15:0: guard band, ns
0x000B     UPLANE_COMP     RW     0x00000000   U-plane compression header
0x000C     TOD_NEXT_SEC    RW     0x00000000   seconds for the next PPS edge
0x000D     TOD_SEC         RO     none         time of day, seconds
0x000E     TOD_NS          RO     none         time of day, ns, latched by a
                                               read of TOD_SEC
0x000F     TRIM            RW     0x00000000   frequency trim of the time base
0x0010     MDIO_CMD_DU     RW/RO  0x00000000   MDIO command, DU bus
0x0011     MDIO_DATA_DU    RW/RO  0x00000000   MDIO data, DU bus
0x0012     MDIO_CMD_LEFT   RW/RO  0x00000000   MDIO command, RU 0 to 4 bus
0x0013     MDIO_DATA_LEFT  RW/RO  0x00000000   MDIO data, RU 0 to 4 bus
0x0014     MDIO_CMD_RIGHT  RW/RO  0x00000000   MDIO command, RU 5 to 9 bus
0x0015     MDIO_DATA_RIGHT RW/RO  0x00000000   MDIO data, RU 5 to 9 bus
0x0020     EAXC_MATCH[i]   RW     0x00000000   ingress eAxC table, i = 0 to 31
0x0100     RX counters     WC     0x00000000   global counters, 4.7
0x0200     eAxC counters   WC     0x00000000   per ingress eAxC index, 4.7
0x0300     HIST_COUNT[h]   RO     0x00000000   next record number of history
                                               h = 0 to 10, 4.8
0x1000     port registers  RW, WC 0x00000000   port p at 0x1000 + 0x200 p, 4.4
0x4000     histories       RO     none         history h at 0x4000 + 0x100 h,
                                               4.8
========== =============== ====== ============ =================================

The bits of CONTROL are given below. A write with a reset bit set pulses that
domain's reset once. The reset logic holds the domain in reset for at least
three of its own clock cycles. A tx reset waits until every transmit MAC is
between frames (at most 12.4 us), and STATUS.TX_RESET stays clear until it is
applied.

===== ============ ====== ===================================================
Bit   Name         Access Meaning
===== ============ ====== ===================================================
0     RESET_DU     WP     reset the du_rx domain
1     RESET_DP     WP     reset the dp domain
2     RESET_TX     WP     reset the tx domain
8     INGRESS_EN   RW     accept messages from the DU
===== ============ ====== ===================================================

UPLANE_COMP holds the compression header that U-plane sections use when they
carry none of their own. Its bits are listed below.

===== =============== ==================================================
Bits  Name            Meaning
===== =============== ==================================================
7:0   default         udCompHdr (udIqWidth 7:4, udCompMeth 3:0)
8     in sections     sections carry udCompHdr and a reserved byte
===== =============== ==================================================

An EAXC_MATCH entry has the following fields. The first valid entry whose
eAxC ID equals the message's gives the ingress index.

===== =========== ==========================================
Bits  Name        Meaning
===== =========== ==========================================
15:0  eaxc        eAxC ID to match
16    valid       entry in use
===== =========== ==========================================

TRIM holds the signed fraction of a nanosecond that the time base adds to 8 ns
in every tx cycle, in two's complement units of 2^-32 ns. One unit is 0.029 ppb
of the tx clock. A read returns the trim in use. A write sets the trim at once,
and the next measured interval replaces it. A write made before the first load
after a tx reset also counts as a measured interval in the acquisition of the
specification, section 5.2. A later write changes the rate only, even while the
time waits for a measured interval after a load or a PPS loss. The value is not
checked, and the host should keep it within the +-34,359,738 units (1,000 ppm)
that a measured interval can give. After a tx reset TRIM reads 0 and an earlier
write no longer counts.

4.3 Status and interrupts
-------------------------

STATUS reports the following conditions. Each is brought into the ctl clock
through a two-flop synchronizer, so it lags its source by up to three ctl
cycles.

===== ================ ==================================================
Bit   Name             Meaning
===== ================ ==================================================
0     PLL_A_LOCK       PLL A (tx, tx90, ctl) is locked
1     PLL_B_LOCK       PLL B (dp) is locked
2     DU_CLOCK         DU receive clock present (seen for 100 us, no 2 us gap)
3     INGRESS_OPEN     dp accepts frames from du_rx
4     TIME_VALID       time of day is valid
5     TIME_NEED_SEC    time base waits for TOD_NEXT_SEC
6     PPS_LOST         no PPS edge within 1.001 s
7     STORE_EMPTY      payload store and frame table are empty
8     DU_RESET         du_rx domain is in reset
9     DP_RESET         dp domain is in reset
10    TX_RESET         tx domain is in reset
===== ================ ==================================================

IRQ_STATUS latches the events listed below. IRQ_N is asserted (driven low,
open drain) while any bit is set in both IRQ_STATUS and IRQ_MASK. A write of 1
clears a bit. An event in the same cycle as the clear sets the bit again, so
no event is lost.

===== ================ ==================================================
Bit   Name             Set when
===== ================ ==================================================
0     TIME_NEED_SEC    STATUS.TIME_NEED_SEC rises
1     PPS_LOST         STATUS.PPS_LOST rises
2     TIME_STEP        the time base steps the time
3     DU_LOSS          STATUS.DU_CLOCK falls
4     PHY_DU           the DU PHY interrupt input becomes asserted
5     PHY_LEFT         the left RU PHY interrupt input becomes asserted
6     PHY_RIGHT        the right RU PHY interrupt input becomes asserted
===== ================ ==================================================

The time base comes out of its reset with TIME_NEED_SEC set, so bit 0 is
latched after every tx reset, including the first after configuration.

PHY_CONTROL drives the three PHY reset pins and shows the three PHY interrupt
pins. Its bits are listed below.

===== ============ ====== ===================================================
Bit   Name         Access Meaning
===== ============ ====== ===================================================
0     RESET_DU     RW     DU PHY reset pin asserted
1     RESET_LEFT   RW     RU 0 to 4 PHY reset pin asserted
2     RESET_RIGHT  RW     RU 5 to 9 PHY reset pin asserted
8     INT_DU       RO     DU PHY interrupt pin asserted
9     INT_LEFT     RO     RU 0 to 4 PHY interrupt pin asserted
10    INT_RIGHT    RO     RU 5 to 9 PHY interrupt pin asserted
===== ============ ====== ===================================================

4.4 Port registers
------------------

Port p (0 to 9) occupies the 512 addresses from 0x1000 + 0x200 p. Its
registers are listed in the following table, by offset.

======= =========== ====== ======= ==========================================
Offset  Name        Access Reset   Contents
======= =========== ====== ======= ==========================================
0x000   ENABLE      RW     0       bit 0: port enabled
0x001   DA_HI       RW     0       bits 15:0: destination address 47:32
0x002   DA_LO       RW     0       destination address 31:0
0x003   SA_HI       RW     0       bits 15:0: source address 47:32
0x004   SA_LO       RW     0       source address 31:0
0x005   VLAN        RW     0       bits 11:0: VLAN ID of the copies
0x008   WIN_OPEN_0  RW     0       bits 15:0: C-plane downlink window opening
0x009   WIN_CLOSE_0 RW     0       bits 15:0: C-plane downlink window closing
0x00A   WIN_OPEN_1  RW     0       C-plane uplink window opening
0x00B   WIN_CLOSE_1 RW     0       C-plane uplink window closing
0x00C   WIN_OPEN_2  RW     0       U-plane window opening
0x00D   WIN_CLOSE_2 RW     0       U-plane window closing
0x040   counters    WC     0       14 port counters, 4.7
0x080   FILTER_A[i] RW     0       filter table, first word, i = 0 to 31
0x0A0   FILTER_B[i] RW     0       filter table, second word
0x0C0   REMAP[i]    RW     0       egress eAxC table
======= =========== ====== ======= ==========================================

Window values are in 64 ns units before the air time, and the opening must be
larger than the closing.

4.5 Tables
----------

The filter and remap tables of a port are indexed by the ingress eAxC index.
Their words have the fields listed below.

=========== ======= ============ ==============================================
Word        Bits    Name         Meaning
=========== ======= ============ ==============================================
FILTER_A    11:0    section_lo   lowest sectionId taken
FILTER_A    27:16   section_hi   highest sectionId taken
FILTER_A    30      enable_u     the port takes U-plane messages of this index
FILTER_A    31      enable_c     the port takes C-plane messages of this index
FILTER_B    9:0     prb_lo       first PRB of the port's window
FILTER_B    25:16   prb_hi       last PRB of the port's window
REMAP       15:0    eaxc         eAxC ID written into the copies
=========== ======= ============ ==============================================

A table write is presented to the dp and tx units as one table write word on
the ctl clock, and each unit writes it into the port's table RAM through the
RAM's ctl-side port. A table that the datapath is using can be rewritten, with
the outcomes given in section 6. Table reads return the value last written,
from a copy held in ctl.

4.6 MDIO
--------

Each MDIO master runs clause 22 frames at an MDC of 2.27 MHz (a period of 22 ctl
cycles, 440 ns). A write to
MDIO_CMD starts a frame. A command written while the bus is busy is ignored.
The command and data registers have the fields listed below.

========== ====== ====== ======================================================
Register   Bits   Access Meaning
========== ====== ====== ======================================================
MDIO_CMD   4:0    RW     register address
MDIO_CMD   12:8   RW     PHY address
MDIO_CMD   16     RW     1 = read, 0 = write
MDIO_CMD   31     RO     busy
MDIO_DATA  15:0   RW     data to write, and after a read the data read
MDIO_DATA  31     RO     busy
========== ====== ====== ======================================================

A frame takes 64 MDC periods (28.2 us) plus up to one period of start-up.
The master drives MDIO on the falling MDC edge and samples read data at the
rising edge, through its synchronizer, 400 ns after the previous rising edge.
The PHY must drive read data within 300 ns of a rising edge.

4.7 Counters
------------

Every counter is 32 bits wide, wraps, and is cleared by a write of any value.
Each is counted in one domain, or in two for the counters marked with both,
where the register reads as the sum of the two and a clear clears both. The
global counters are listed below.

====== ================= ============ ======= ================= ============
Offset Name              Domain       Offset  Name              Domain
====== ================= ============ ======= ================= ============
0      rx_frames         du_rx        11      rx_duplicate      dp
1      rx_bytes          du_rx        12      rx_seq_gap        dp
2      rx_fcs_error      du_rx        13      rx_horizon        dp
3      rx_runt           du_rx        14      rx_time_invalid   dp
4      rx_oversize       du_rx        15      rx_store_full     dp
5      rx_truncated      du_rx        16      rx_closed         du_rx
6      rx_malformed      du_rx, dp    17      rx_cplane         du_rx
7      rx_not_ecpri      du_rx        18      rx_uplane         du_rx
8      rx_unsupported    du_rx        19      rx_sections       du_rx
9      rx_fragment       du_rx        20      rx_overflow       du_rx
10     rx_unknown_eaxc   dp
====== ================= ============ ======= ================= ============

The port counters, at offset 0x040 of each port, are listed below.

====== ================= ============ ======= ================= ============
Offset Name              Domain       Offset  Name              Domain
====== ================= ============ ======= ================= ============
0      tx_frames         tx           7       q_full            dp
1      tx_bytes          tx           8       out_of_order      dp
2      tx_late           tx           9       sec_straddle      dp
3      tx_bad_frame      tx, dp       10      sec_filtered      dp
4      tx_inverted_fcs   tx           11      msg_empty         dp
5      tx_underrun       tx           12      tx_flushed        tx, dp
6      tx_time_step      tx           13      late_queue        dp
====== ================= ============ ======= ================= ============

The port counters that count copies count pieces. A copy split into pieces adds
one to ``tx_frames`` for each piece launched, and one to ``tx_late``,
``tx_bad_frame``, ``q_full``, ``tx_flushed``, ``late_queue`` or ``tx_time_step``
for each piece dropped. ``msg_empty`` counts the messages with no passing section,
``sec_filtered`` and ``sec_straddle`` count sections, and a release marker is
counted nowhere.

The counters per ingress eAxC index i are at 0x0200 + 4 i: messages at offset
0, sections at 1 and drops at 2, all counted in dp. Offset 3 reads 0.

4.8 Header histories
--------------------

There are eleven histories. History 0 holds the ingress section headers and
histories 1 to 10 the egress records of ports 0 to 9. Each keeps the last 64
records. Entry e (0 to 63) of history h is read at 0x4000 + 0x100 h + 4 e, in
four words as shown below.

====== ====================================================================
Word   Contents
====== ====================================================================
0      record number
1      record bits 95:64
2      record bits 63:32
3      record bits 31:0
====== ====================================================================

Records are numbered from 0 after configuration, and record r is kept in entry
r mod 64. HIST_COUNT[h] is the number of the next record, which is the number
of records taken since configuration, modulo 2^32. An entry is valid when
its record number r satisfies r mod 64 = e and 1 <= HIST_COUNT - r <= 64,
modulo 2^32. An entry that was never written reads as record 0 with no data,
which the rule marks invalid in every entry.

A read of word 0 reads the whole record from the RAM into ctl, and reads of
words 1 to 3 that follow for the same entry return that copy, so a burst of
the four words returns one record. A source may offer at most one record per
six of its clock cycles. A record offered sooner is discarded and takes no
number.

An ingress record describes one section header as the parser saw it,
including the sections of a frame dropped at the ingress gate (``rx_closed``).
Its bits are listed below. The parser's own 8-bit count lets the host match records to
frames without the record number.

======= ======================= ============================================
Bits    Field                   Meaning
======= ======================= ============================================
95:72   none                    zero
71:64   parser count            section records emitted since du_rx reset,
                                modulo 256
63      plane                   1 = C-plane, 0 = U-plane
62:47   eaxc                    eAxC ID as received
46:39   sequence ID             as received
38:35   subframeId
34      slotId bit 0
33:30   symbol bits 3:0         symbolId, or startSymbolId on the C-plane
29:18   sectionId
17:8    startPrb
7:0     numPrb
======= ======================= ============================================

An egress record describes one launched copy or piece, with the header fields it
was sent with. Each piece of a split copy takes its own sequence ID at launch and
writes its own record. Its bits are listed below.

======= ======================= ============================================
Bits    Field                   Meaning
======= ======================= ============================================
95:80   eaxc                    eAxC ID as sent
79:72   sequence ID             as assigned at launch
71:64   frameId
63:60   subframeId
59:54   slotId
53:48   symbol                  symbolId, or startSymbolId on the C-plane
47:36   sectionId               of the first section of the copy
35:26   startPrb                of the first section
25:18   numPrb                  of the first section
17:7    length                  bytes of the copy or piece without FCS and
                                without padding added at launch (a whole copy
                                keeps the DU's padding, so a short frame reads
                                60)
6:5     class                   timing class
4       plane                   1 = C-plane, 0 = U-plane
3       partial                 a piece, which carries a subset of the
                                sections
2       vlan                    the copy carries an 802.1Q tag
1       inverted FCS            the copy was ended with an inverted FCS
0       underrun                the copy ran out of data and was padded
======= ======================= ============================================

Both layouts belong to the units that write the records, and this section
follows them as they are built.

5 Configuration delivery
========================

Every write to a configuration register is committed on its own to the domains
that use it, as listed below.

======================================= =========================================
Registers                               Delivered to
======================================= =========================================
CONTROL.INGRESS_EN, NUMEROLOGY, HORIZON dp, as one slice
EAXC_MATCH
UPLANE_COMP                             dp and du_rx
ENABLE of port p                        dp, as part of the slice of port p
Windows of port p                       dp, as part of the slice of port p, and tx
DA, SA, VLAN of port p                  tx, as the slice of port p
GUARD                                   tx
TOD_NEXT_SEC                            tx, with a write strobe to the time base
TRIM                                    tx, with a write strobe to the time base
FILTER_A, FILTER_B of port p            dp, one word at a time
REMAP of port p                         tx, one word at a time
======================================= =========================================

A slice is captured whole by its domain within 1 us of the write. A write of
DA_HI, DA_LO, SA_HI, SA_LO or VLAN that reaches a port while a copy's header
leaves is taken once the copy's last address and VLAN bytes have been read,
at most 0.3 us later and still within that time. Commits of
different slices arrive independently. A domain in
reset keeps its last copy and takes the newest one when its reset ends.

A configuration or filter table write that arrives before the previous one has
been captured waits in the register port for up to 63 ctl cycles (1.26 us). The
capture takes about 10 ctl cycles, less than one SPI data word, so the wait is seen
only while the dp or tx clock is stopped or, for a filter table word, while dp is
held in reset. A write then goes ahead after the 63 cycles, and of the filter table
words written in that time only the first and the last reach the table. The
register port still reads back every word written.

6 Requests that meet
====================

6.1 Outcomes
------------

The outcome of every pair of requests that can meet on one register, table
entry or resource is given in the following table.

================================ ===============================================
Requests                         Outcome
================================ ===============================================
Table word written while the     The datapath sees the old or the new word. A
datapath reads it                filter entry is two words, read together but
                                 written separately, so a lookup between the
                                 writes of FILTER_A and FILTER_B can see a mix.
                                 To change an entry in use, clear both enables
                                 in FILTER_A, write FILTER_B, then write
                                 FILTER_A.
Register of a port written       Each write is one commit, so a change spread
during traffic                   over DA_HI and DA_LO, or over a window's
                                 opening and closing, is seen in two steps.
                                 Every copy carries the old or the new value of
                                 each register whole. Disable the port first
                                 where a two-step change matters. Copies the
                                 port accepted before it was disabled still
                                 leave in their windows.
Counter read while it counts     One value the counter held at some instant, not
                                 torn. It includes every event more than 3 us
                                 (dp), 1 us (tx) or 0.3 us (du_rx) old.
Counter read of a two-domain     Sum of one read in each domain, taken within
counter while it counts          1 us of each other.
Counter cleared while it counts  Events up to the cycle the counter RAM takes
                                 the clear are dropped, later ones are counted.
                                 That cycle is at most three domain cycles
                                 after the bridge delivers the write.
History entry read while it is   The old record or the new one, never a mix.
written                          A record whose write is stopped by its source
                                 clock reads with record number e XOR 1 and
                                 zero data, which marks it invalid.
Access to a domain in reset      A read returns 0xDEAD0000 with the domain code
                                 (1 du_rx, 2 dp, 3 tx). A write is dropped and
                                 adds one to DROPPED. A counter fed by two
                                 domains reads DEAD if either is in reset.
Access in the first cycle after  Taken. A read returns the register's value and
a domain's reset ends            a write takes effect, as at any later time.
Access that meets the start of   Either taken, or dropped and counted in
a domain's reset                 DROPPED, never both. A read gives the value or
                                 DEAD. The one exception is a clear of a du_rx
                                 counter whose last data bit comes less than
                                 0.5 us before the DU clock stops, which then
                                 takes effect when the clock returns although
                                 it was counted dropped.
Table write while dp or tx is    Taken by the register port, which reads it
in reset                         back. Of the filter table words written while
                                 dp is in reset only the first and the last
                                 reach the table (section 5). The tables keep
                                 their contents through resets.
Interrupt event and its clear    The bit stays set.
in one cycle
MDIO command while busy          Ignored, the frame in progress completes.
TOD_SEC then TOD_NS              One instant, latched by the TOD_SEC read.
================================ ===============================================

6.2 Resets of one domain
------------------------

A reset of one domain alone is seen at the register port as described below.

======= ==========================================================================
Reset   Seen at the register port
======= ==========================================================================
du_rx   STATUS.DU_RESET is set, du_rx counters read DEAD and writes to them are
        dropped. The ingress history stays readable.
dp      STATUS.DP_RESET is set, dp counters read DEAD.
tx      STATUS.TX_RESET is set, tx counters, TOD_SEC, TOD_NS and TRIM read DEAD.
        TIME_NEED_SEC rises again when the time base restarts.
ctl     The transfer in progress is lost. Configuration, tables, IRQ_STATUS,
        IRQ_MASK, DROPPED and all counters are kept. The DU clock monitor
        keeps its verdict, so a DU clock that was present is taken as present
        and du_rx is not reset.
======= ==========================================================================

No counter is cleared by a reset. Events already counted when a domain enters
reset are kept, and the logic that counts is quiet while it is held in reset.

6.3 DU clock loss
-----------------

The DU clock is lost when no edge of it has been seen for 2 us. STATUS.DU_CLOCK
then falls, IRQ_STATUS.DU_LOSS is set and du_rx is put in reset. du_rx leaves
reset and STATUS.DU_CLOCK rises once the DU clock has been present for 100 us
without a 2 us gap, and the DU-loss sequence of the specification resumes
traffic from there. A clock that keeps coming back for less than 100 us raises
DU_LOSS once.
