.. ===========================================================================
.. verification_formats.rst : stream, expect and capture files, model rules
.. ===========================================================================

=======================================
Verification Files and Reference Model
=======================================

1 Design
========

The top-level testbench and the reference model share three text files. A
stream file says what the DU and the host do: the configuration, the clock
offsets, the PPS edges, the DU frames and the link events. The reference model
(the Python package ``fhref`` in ``refmodel/``) reads a stream and writes an
expect file with every copy that each RU port must send and the value of every
counter at the end. The testbench replays the stream on the device pins and
writes a capture file with every frame seen on the RU ports and the registers
read back at the end. ``tools/check_capture.py`` compares the capture with the
expect file, and ``tools/gen_streams.py`` writes the project's streams and
their expect files into ``tests/cases/``.

Every file is text with one item a line. A ``#`` starts a comment, and blank
lines are ignored. Numbers marked hex are written without a prefix. Times are
in nanoseconds from the traffic origin, which is the moment the testbench has
finished the register writes, and may carry a fraction.

2 Stream file
=============

A stream file is named ``<name>.stream``. Its items are listed below.

=================================== ==========================================
Item                                Meaning
=================================== ==========================================
``reg <addr> <data>``               register write over SPI, both hex, in file
                                    order and before the traffic origin
``du_ppm <float>``                  DU clock offset in ppm
``ref_ppm <float>``                 25 MHz reference offset in ppm
``second_cycles <n>``               tx cycles in a second of the time base,
                                    a multiple of 1,250,000 up to
                                    125,000,000 (the default)
``pps <t>``                         PPS rising edge
``frame <t> <hex>``                 DU frame from the destination address to
                                    the FCS as sent, which may be wrong
``rxerr <t> <byte> <hex>``          as ``frame``, with RX_ER asserted during
                                    byte ``<byte>`` (0 is the first address
                                    byte)
``du_loss <t> <duration>``          the DU clock stops at ``t`` for that long
``du_slow <t> <duration> <MHz>``    the DU clock runs at 0.5 to 32 MHz from
                                    ``t`` for that long, with RX_CTL low
``reset <domain> <t>``              soft reset of ``du``, ``dp`` or ``tx``
                                    written to CONTROL, completing at ``t``
``write <t> <addr> <data>``         register write over SPI in traffic, both
                                    hex, CS_N rising at ``t``; only CONTROL
                                    without reset bits, TOD_NEXT_SEC, and a
                                    port's ENABLE, DA_HI, DA_LO, SA_HI,
                                    SA_LO and VLAN
``read <t> <addr>``                 register read over SPI in traffic, hex,
                                    with the last address bit clocked in at
                                    ``t``
``end <t>``                         end of traffic, registers are read after it
=================================== ==========================================

The ``reg`` lines and ``second_cycles`` come first. Every other item is in
time order, and ``end`` is the last item. The reference clock runs at its offset from the start of
the simulation, before the register writes.

The testbench adds seven preamble bytes and the SFD and starts a frame at the
first DU clock edge at or after ``t``. Byte ``k`` of the frame (``k = 0`` for
the first destination address byte) is therefore on the pins from
``t + (8 + k) x T_du``, where ``T_du = 8 ns / (1 + du_ppm x 1e-6)``. Frames do
not overlap. At a DU loss the frame in progress is abandoned: its remaining
bytes are never sent, and RX_CTL is low when the clock returns. A slowed
clock (``du_slow``) is treated in the same way, except that RXC keeps
toggling at the given rate. At 25 MHz and 2.5 MHz it stands for a PHY whose
link has dropped. A read item starts its SPI transfer 48 SCLK half periods
before ``t``, so its data phase begins 16 SCLK periods after ``t``. A write
item clocks its last data bit in two SCLK half periods before ``t`` (100 ns at
the testbench's 10 MHz) and starts its transfer 114 half periods before ``t``,
so two writes must be at least 5.7 us apart.

The model decodes the registers with the field layout below, which follows
the table-write formats of the RTL package fh_pkg. The reset value of every
register is 0 except GUARD (256 ns), so ingress stays closed until CONTROL is
written.

======================= ===========================================================
Register                Fields used by the streams
======================= ===========================================================
CONTROL                 bit 8 ingress enable, bits 2:0 soft resets (only in
                        ``reset`` items)
NUMEROLOGY              bit 0 mu
HORIZON, GUARD          bits 15:0 (64 ns units, ns)
UPLANE_COMP             bit 8 udCompHdr present in U-plane sections, bits 7:0
                        default udCompHdr
TRIM                    bits 31:0 signed fraction added to every 8 ns step, in
                        2^-32 ns, written before TOD_NEXT_SEC
TOD_NEXT_SEC            bits 31:0 seconds set at the next PPS edge
EAXC_MATCH + i          bit 16 valid, bits 15:0 eAxC ID
port ENABLE             bit 0
port DA_HI, SA_HI       bits 15:0, address bits 47:32
port DA_LO, SA_LO       bits 31:0, address bits 31:0
port VLAN               bits 11:0 VLAN ID
port WIN + 2c, + 2c + 1 bits 15:0 opening and closing of class ``c``, 64 ns units
port FILTER_A + i       bit 31 enable_c, bit 30 enable_u, bits 27:16 section_hi,
                        bits 11:0 section_lo
port FILTER_B + i       bits 25:16 prb_hi, bits 9:0 prb_lo
port REMAP + i          bits 15:0 egress eAxC ID
======================= ===========================================================

3 Expect file
=============

An expect file is named ``<name>.expect``. Its items are listed below.

==================================================================================== ====================================
Item                                                                                 Meaning
==================================================================================== ====================================
``copy <port> <class> <open> <close> <fcs> <marginal> <hex>``                        one copy, ``fcs`` is ``good`` or
                                                                                     ``inverted``, ``marginal`` is 0 or 1
``padded <port> <class> <open> <close> <fcs> <marginal> <shortest> <longest> <hex>`` first piece whose padding depends
                                                                                     on its wait, fields as for ``copy``
``counter <addr> <value>``                                                           counter address (hex) and value
                                                                                     (decimal)
``counter_range <addr> <low> <high>``                                                counter that may lie anywhere in
                                                                                     the range
``counter_sum <low> <high> <addr> ...``                                              counters whose sum may lie anywhere
                                                                                     in the range, addresses hex
``register <addr> <mask> <value>``                                                   register whose bits under the mask
                                                                                     must equal the value
``read_at <t> <addr> <value>``                                                       the value a ``read`` item must
                                                                                     return, hex
``read_bits <t> <addr> <mask> <value>``                                              the bits under the mask that a
                                                                                     ``read`` item must return, hex
==================================================================================== ====================================

The copies of a port are listed in predicted launch order. The window edges
are the local-time window of the port and timing class converted to
nanoseconds from the traffic origin, before narrowing by the guard band. The
bytes run from the destination address to the FCS. A byte written ``xx`` has
no defined value, which happens after the point where the data of a started
copy stopped, and then the FCS is written ``xxxxxxxx`` too. A field whose port
register is written close to the copy's launch has its digits written ``x``
(section 5.8), and its FCS is written ``xxxxxxxx`` as well. The sequence ID
byte holds the model's value but is not compared.

A first piece whose wire length depends on how long it waited in the MAC
(specification, section 3.4) is given as a ``padded`` item. Its bytes run from
the destination address to the end of the eCPRI payload, with no digit written
``x`` outside the fields of section 5.8, and no FCS. The captured copy must
equal them, hold zero bytes from there to its FCS, have a wire length without
FCS from ``shortest`` to ``longest`` and carry the FCS state given. The longest
is the padding counted from the closing section's arrival, at most 1,518 bytes,
and the shortest takes off the largest time from hand-over to launch of the two
runs plus 500 ns, but never goes below the piece's data length plus 24 bytes (at
most 1,518) or 60 bytes. When one run finds the frame's status final at the
read, the shortest is that run's unpadded length. A first piece whose length
does not depend on the wait, or whose status is final at the read in both runs,
is given as a ``copy`` item.

Every counter of the register map is listed. A ``counter_range`` appears
where the outcome depends on a timing that the model cannot call (section
5.6), and for ``tx_bytes`` of a port that sends ``padded`` items, whose range
adds up their shortest and longest lengths. Every copy and piece of a port ends
in exactly one of seven counters (``tx_frames``, ``tx_late``, ``tx_bad_frame``,
``tx_time_step``, ``q_full``, ``tx_flushed`` and ``late_queue``, specification
section 8), except a copy lost in a dp reset or discarded from a port FIFO at a
tx reset, which is counted nowhere (section 5.5). For each port where one of
the seven is a range, a ``counter_sum`` item lists the seven with the fewest and
the most copies and pieces that the port counted in any run, so a copy counted
in none of them, or in two, fails even where each counter lies within its own
range. The STATUS register is listed with
the STORE_EMPTY and TIME_VALID bits under its mask.
The expect file of ``power_on`` also lists every register and table word at
its reset value (section 7).

4 Capture file
==============

The testbench writes a capture file with the items below.

=================================== ==========================================
Item                                Meaning
=================================== ==========================================
``tx <port> <t_start> <hex>``       a frame seen on an RU port, destination
                                    address to FCS, ``t_start`` is when its
                                    first preamble byte starts on the pins
``read <addr> <value>``             register read back after ``end``, both hex
``read_at <t> <addr> <value>``      the value returned to a ``read`` item,
                                    both hex
=================================== ==========================================

Every frame that leaves a port is written, including frames with a bad FCS.
After ``end`` the testbench reads every counter address and STATUS. In the
first DU loss of a stream it makes register accesses of its own, which start
20 us into the loss, or once the last ``read`` item inside it has ended. A
``write`` or ``read`` item that would meet those accesses stops the run, and
a stream with a DU loss cannot carry ``reset`` items, which do not take turns
with them on the SPI port.

4.1 Measurements
----------------

Two measurements of the testbench are switched on by plus-arguments and print
their figures in the simulation log. Either fails the run through the
testbench's error count, and the capture is checked as usual.

=================== ================================================================
Plus-argument       Measurement
=================== ================================================================
``+resume``         For a stream with one ``du_loss``: for every RU port, the time
                    from the first RXC edge of the returned clock to the first
                    preamble bit of the port's first copy with a good FCS. The copy
                    must be of a frame sent after the return. The run fails when a
                    port sends no such copy, when a figure is above 1 ms, or when it
                    is above the bound of the DU-loss sequence, which is the start
                    of the first frame at or after 110 us from the return plus
                    10 us.
``+latency=<ns>``   The same-bit latency of every section of every copy. Each
                    section of a copy is found by its bytes among the sections of
                    the DU frames, and its latency runs from its first byte on the
                    DU pins to that byte on the RU pins. A copy may consist of
                    several messages and carry padding after its payload. The run
                    fails when a section matches no DU section or more than one,
                    when a port was still sending when the section arrived, when
                    nothing was measured, or when the worst latency is above the
                    limit.
=================== ================================================================

The resume figures are printed as ``tb_top: resume: port <p> first copy <t> us
after the return``. The latency is printed once for each DU frame with a copy,
as ``tb_top: latency <t> us, worst of the frame at <t> us``, followed by the
port, the section and its byte offset, and once for the run, as ``tb_top:
latency of <n> sections in <m> copies: worst <t> us``.

4.2 Start state
---------------

The Verilator model of the testbench takes the start value of every variable
without a declared initial value and of every memory word, and the value of
every X assignment, from the plus-arguments below. The device powers up with
every flip-flop and memory at 0, which the default start reproduces. A random
start shows state without a power-on value or a reset that reaches a register,
a counter, an output or a design assertion.

================================================ =============================
Plus-arguments                                   Start
================================================ =============================
none, or ``+verilator+rand+reset+0``             every value 0
``+verilator+rand+reset+2 +verilator+seed+N``    every value random, seed N
================================================ =============================

The RU pins are watched from 2 us after RESET_N is released, the moment from
which the four-state run also checks them. A design assertion that fires stops
the run, which then fails.

5 Model
=======

5.1 Local time
--------------

The model follows the acquisition, slew and step rules of the specification
on the PPS edges of the stream. An edge that comes less than 0.999 s after the
previous accepted edge is ignored, and intervals are measured on the reference
clock. The first accepted edge loads the local time with TOD_NEXT_SEC seconds.
The time then advances at the reference rate ``1 + ref_ppm x 1e-6`` against
simulation time, scaled by ``1 + TRIM x 2^-32 / 8`` when TRIM was written, until
an edge that ends a measured interval (0.999 s to 1.001 s) makes it follow PPS.
At that edge a phase error below 1 us is slewed out over the next second and a
larger one steps the time.

The time becomes valid 2,048 tx cycles (``16,384 ns / (1 + ref_ppm x 1e-6)``)
after the load edge when TRIM was written, and otherwise the same time after
the first edge that ends a measured interval. A step at a later edge makes it
invalid for 2,048 tx cycles. No accepted edge for 1.001 s makes it invalid, and
it is acquired again without the host: the next edge steps it, and it becomes
valid 2,048 tx cycles after the following edge that ends a measured interval.
Every copy not yet started when the time steps or becomes invalid is dropped
(``tx_time_step``).

A second of 125,000,000 tx cycles takes hours to simulate, so a stream may
shorten it with ``second_cycles``. It is the only simulation parameter of the
time base, which reads it as the plus-argument ``+second_cycles=N`` when the
RTL is compiled with SIM defined. ``tests/top/run_case.sh`` passes the
stream's value, and the testbench stops when the two differ. Synthesis keeps
the real second. Every figure of a second above then scales with it: the
seconds loaded from TOD_NEXT_SEC, the 0.999 s and 1.001 s bounds, the slew
over one second and the 1.001 s holdover. The 1 us slew limit, the 2,048
cycles of invalid time and the 10 ms radio frame do not scale, so a second must
be a whole number of frames. The CI streams that need a measured interval use
1,250,000 cycles (10 ms), and ``make fullsecond`` runs them again with the real
second.

The model refuses a stream with frames in which the time never becomes valid
before ``end``, because its traffic would test nothing but ``rx_time_invalid``.
A CI stream that does not shorten the second must therefore write TRIM. The model also refuses a stream in which a message's
application header is processed within 1 us of a PPS edge or of the moment the
time turns valid or loses PPS, because the crossing of the valid flag into dp
cannot be called that closely.

5.2 Pipeline allowances
-----------------------

The model does not follow the RTL cycle by cycle. Two allowances stand for
the pipeline, and every stream is run twice, once with each set given in the
table below.

========= ================ ================ ====================================
Run       Build allowance  Start allowance  Total from a byte on the DU pins to
                                            the first preamble byte it releases
========= ================ ================ ====================================
FAST      0.1 us           0.1 us           0.2 us
SLOW      1.5 us           1.5 us           3.0 us
========= ================ ================ ====================================

The build allowance runs from the arrival on the DU pins of the byte that
decides a step to the end of that step in dp. The deciding byte is the last
byte of the application header for the message checks and for a copy that
passes by configuration, the last byte of the section header that closes a
piece for any other copy, and the last FCS byte for the frame status. The start allowance
runs from the hand-off to the read engine, or from the dp step that made the
data available, to the first preamble byte on the RU pins.

5.3 Queue, retimer and launch
-----------------------------

A whole copy costs one queue entry. A copy that does not pass by configuration
is split into pieces by the rule of the specification's section 3.4, each an
entry of its own with its own sequence ID and runs (``Copy.runs``). A piece
costs a head entry, a shape entry and one entry per extent, where the header
extent is its own extent and consecutive passing sections merge. A copy or
piece is dropped (``q_full``) when its port has fewer free entries than it
needs, a piece that keeps the share also needing the 2 entries reserved for
its copy's last piece or release marker. A marker costs 2 entries, is released
when it reaches the head of its class and is counted nowhere. A copy whose window opens before
that of the last copy still queued in its class is counted
(``out_of_order``) and queued behind it.

The retimer of a port takes the class head that opens first. It drops a head
whose window has closed (``late_queue``), waits until the head opens, waits
for the read engine, and waits for room in the 512-word port FIFO. It then
hands the copy over, and the copy's share of the frame is released when the
read engine has read it. The read is timed cycle by cycle from the copy's
byte runs (``refmodel/fhref/readtime.py``), not ahead of the writer, at the
earliest schedule phase in the fast run and the latest in the slow run. A
copy handed over as the previous one ends continues that one's phase. A copy
whose frame is already known to be bad at hand-off is dropped there
(``tx_bad_frame``).

The transmit MAC takes the copies in hand-off order. A copy starts at

``t_start = max(t_handoff + start, t_ready, open + guard, previous end + gap)``

where ``t_ready`` is the arrival of byte ``min(88, L)`` of the frame plus
both allowances for a whole copy of length ``L`` without FCS, the arrival of
the frame byte that completes ``min(64 + 24 E, L)`` bytes of a first piece of
E extents, and the arrival of the last FCS byte plus both allowances for a
later piece. It is no earlier than the read of the start threshold's words into
the port FIFO plus 50 ns (fast) or 400 ns (slow). The 88 bytes are the start
threshold of 64 bytes plus 24 bytes for the one extent. A whole copy
whose data stop before that byte waits for its frame's status. The gap is 8 bytes when the
copy's header word reached the FIFO and its window opened before the previous
copy ended, and 12 bytes otherwise. A copy whose frame is known to be bad at
``t_start`` is dropped (``tx_bad_frame``), except a first piece, which is
launched with an inverted FCS unless its frame was known bad at hand-off. A copy that cannot end by
``close - guard`` is dropped (``tx_late``), a first piece taken at its longest
length. A first piece's padding then shrinks by one byte for every 8 ns from
hand-over plus the FIFO allowance to ``t_start``, down to its data length plus
24 bytes or 60 bytes, and that length sets the end of the piece on the wire. Any other copy is launched and
takes the next sequence ID of its port, egress eAxC and plane. It carries an
inverted FCS when its frame turns out bad, and filler when its data stop
(``tx_underrun``).

5.4 Store
---------

Every frame that passes the ingress gate takes a frame slot and
``ceil(length / 8) + 1`` words when the frame starts, provided a slot and 193
words are free. A frame is freed in arrival order once its writer has finished
and every candidate port has released its share. STORE_EMPTY is predicted
from the store at ``end``.

5.5 DU loss and resets
----------------------

A DU loss is detected 2 us after the clock stops. The copies of the frame in
progress that have started complete with filler and an inverted FCS, and every
other copy in flight is flushed (``tx_flushed``). Ingress reopens 100 us after
the clock returns, at the next frame start. A du reset acts in the same way,
detected at once, and ingress reopens as soon as the reset ends. A dp reset
drops every copy not yet started without counting it, and a copy on the wire
whose data were not all read completes with filler. The model refuses a
stream in which a frame starts within 10 us of the reopening of ingress after
a DU loss, from 2 us before to 10 us after a du reset, or from 2 us before to
530 us after a dp reset, which waits for a fresh time snapshot, or in which a
dp reset falls within 1 us of a frame's end. A write that changes INGRESS_EN
takes effect at the du_rx gate between 1 us before and 2 us after its ``t``, and
the model refuses a frame that starts inside that span, or ends inside the span
of a write that clears the bit. The outcome of such a frame cannot be called.

A slowed DU clock is lost 2 us after the activity toggle last changed. The
toggle changes every 64 RXC cycles, so the loss is declared from 1.5 us to
2 us plus 64 slow cycles after ``t`` (4.56 us at 25 MHz). The FAST run takes
the earliest and the SLOW run the latest moment, and the model refuses a
frame still arriving at ``t``.

A soft tx reset stops every MAC from starting or dropping a copy at ``t``. The
reset follows once the copies on the wires have ended, 0.1 us later in the
FAST run and 0.5 us later in the SLOW run. Until then the retimers still hand
copies to the port FIFOs and drop queue heads whose windows close
(``late_queue``). At the reset dp flushes what is left in the queues
(``tx_flushed``), and the MACs discard their FIFOs uncounted, because tx is in
reset. The time base then starts again with TIME_NEED_SEC set and no TRIM. A
``write`` of TOD_NEXT_SEC is taken while TIME_NEED_SEC is set and ignored
otherwise, as in the RTL. The next accepted edge loads the time, and it
becomes valid 2,048 tx cycles after the edge that ends the following measured
interval. The model refuses a message processed within 1 us of the reset and a
write of TOD_NEXT_SEC from 1 us before to 2 us after it or within 1 us before
a PPS edge.

A tx reset or a time that becomes invalid can meet a copy whose shape is not
yet fixed. Each piece of that copy that closes afterwards is counted in
``tx_flushed`` and never queued, and so is a copy whose shape is then fixed
whole. The last piece returns the share at once, or through a marker when an
earlier piece of the copy was queued. An empty remainder and a message cut
before its last section end the copy as they would without the flush, except
that a cut open piece is counted in ``tx_flushed`` instead of
``tx_bad_frame``. A marker queued while the time is invalid is handed over
without waiting for its window.

A ``read`` item is predicted only for a counter kept in du_rx (``rx_frames``,
``rx_bytes``, the frame errors, ``rx_not_ecpri``, ``rx_unsupported``,
``rx_fragment``) and only while du_rx has no answer to give. That span runs
from 100 ns after a DU loss starts, or from the latest moment a slowed clock
is declared lost, to 1 us before du_rx leaves its reset. The read then returns
0xDEAD_0001, either because the answer has not returned when the data phase
begins or because du_rx is in reset.

A ``read`` of STATUS is predicted as a ``read_bits`` item for STORE_EMPTY
alone. The register may be sampled from 60 ns before ``t`` (the lag of its
synchronizer) to 1 us after it, and the model calls the bit only when its store
holds the same oldest frame, or stays empty with no frame taken, from 1 us
before that span to 1 us after it. After a DU loss the store is not called from
1.5 us after the clock stops, the earliest detection, until 32.6 us after it,
because the sequence may empty it anywhere up to 30 us after a detection that
comes within 2.6 us. For a slowed clock the 2.6 us become 2 us plus 64 slow
cycles. A read within 100 us after a reset item or a flush of invalid time is
refused, and so is a read that ends less than 1 us before ``end``. Any other
read item is refused.

5.6 Marginal outcomes
---------------------

A copy that is launched in one run of section 5.2 and not in the other, or
whose FCS or defined bytes differ between them, is marginal. So is a whole
copy of a bad frame whose start lies within 1 us of the moment its frame's
status reaches the MAC, because the start and the status race in the RTL. A
partial copy never races, because it starts only with its trailer. The checker
accepts it present or absent, and checks its window when it is present. A
counter that differs between the runs is written as a range. The generator
refuses a stream with any marginal copy or counter range, except the
``du_resume`` streams and ``guard_at_close`` (section 7).

5.7 Rules the model settles
---------------------------

The rules below are where the specification leaves a choice. The testbench
compares the RTL with them, so the RTL must follow them or they must change
together.

=============================== ==================================================
Subject                         Rule
=============================== ==================================================
``rx_frames``, ``rx_bytes``     every frame the MAC receives, whatever its fate,
                                bytes from the destination address to the FCS;
                                not a frame cut short by a DU loss or du reset,
                                nor one whose last FCS byte is followed by fewer
                                than 10 RXC edges before the DU clock stops
Frame errors                    one counter per bad frame, the first of runt,
                                oversize, RX_ER or FCS (both ``rx_fcs_error``),
                                truncated, malformed; a message-level reason is
                                counted as well
``rx_cplane``, ``rx_uplane``,   frames whose headers pass the parser's checks;
``rx_sections``                 sections whose header was parsed before the
                                frame ended or a fault was found; not a frame
                                cut by a dp reset, which counts ``rx_closed``
Records at a DU clock stop      a message or section record reaches dp when
                                RXC makes 7 more edges after the byte that
                                closes it has cleared the four-byte FCS delay,
                                10 for a U-plane section; the model refuses a
                                stop within one edge of this or of the frame's
                                10 edges
Bytes past the message          a frame is ended for the store at its first byte
                                past the payload end or byte 60, and counted
                                at its real end
First piece final at its read   the fast run sends it unpadded when its hand-off
                                comes 300 ns or more after the frame's end in
                                du_rx, the slow run when its hand-off comes
                                less than 300 ns before it; a piece sent both
                                ways is a ``padded`` item down to its unpadded
                                length
Message checks in dp            unknown eAxC, duplicate, time invalid, horizon,
                                store full, in that order; the eAxC ``drops``
                                counter counts the last four
``rx_seq_gap``                  counted when a message is accepted, against the
                                last ID of a good frame
Duplicate history               cleared by a DU loss and by a du or dp reset
Partial copy of a bad frame     a candidate whose frame ends bad before its shape
                                is fixed counts ``tx_bad_frame``, and so does a
                                partial copy whose status was pending at the read,
                                since its trailer reports the bad status
Acquisition after PPS loss      the edge after the loss steps the time, and a TRIM
                                written before the first load does not count again
``tx_inverted_fcs``             every copy launched with an inverted FCS;
                                ``tx_underrun`` those whose data stopped
``tx_flushed``                  every copy queued, in the port FIFO or not yet
                                shaped when the DU-loss sequence or a du reset
                                runs; at a tx reset or when the time becomes
                                invalid the copies left in the queues and every
                                later piece of a copy in build (section 5.5); a
                                dp reset counts none
Soft tx reset wait              a queue head whose window closes between the
                                request and the reset is dropped late
                                (``late_queue``)
``tx_frames``, ``tx_bytes``     every launched copy, bytes from the destination
                                address to the FCS with padding
Aborted frame                   defined up to 32 bytes before the last byte
                                received; later bytes are ``xx``
tx reset                        the copy on the wire completes; the time stays
                                invalid until a ``write`` of TOD_NEXT_SEC and
                                two accepted edges
RX_ER frame                     the model refuses a stream in which a copy of such
                                a frame would launch
=============================== ==================================================

5.8 Port registers written in traffic
-------------------------------------

A write of a port's ENABLE reaches dp within 1 us of ``t`` (interface, section
5). The model applies it to every later message whose application header is
processed more than 1 us after ``t`` in both runs, and refuses a stream in which
a message's header is processed within 1 us of ``t`` in either run. Copies that
the port accepted before the write still leave in their windows (specification,
section 3.1). A write that sets ENABLE must leave the port's windows within the
limits checked at configuration.

The MAC takes DA, SA and the VLAN ID at the launch of each copy. The model gives
a copy the register values in force at its launch in each run, a write taking
effect at its ``t``. A register written within 2.2 us of the launch in either
run, which is the margin of section 6 plus 1 us for the model's own launch
times, leaves its field undefined in the expect file. Those are the two bytes
of DA_HI or SA_HI, the four of DA_LO or SA_LO, and the 12 bits of the VLAN ID,
whose PCP and DEI digit keeps its value. The checker then decides the field by
the captured start.

6 Checker
=========

``tools/check_capture.py STREAM EXPECT CAPTURE`` makes one check for each
predicted or captured copy and one for each counter, counter sum and register. The copies
of each port and timing class are paired in order. A pair passes when all of
the following hold:

* the bytes equal the prediction outside the sequence ID and the ``xx``
  bytes,
* the FCS is good or inverted as predicted,
* the first preamble byte is at or after ``open + guard`` and the last FCS
  byte at or before ``close - guard``, with 50 ns of tolerance for the PPS
  synchronizer and the capture resolution,
* the sequence ID continues the run 0, 1, 2 of its port, egress eAxC and
  plane in launch order, counted afresh after each tx reset item.

A missing copy that is not marginal, an extra copy, a frame that is not a
message of the subset, a counter, a counter sum or a register outside its prediction, and a
``read_at`` value that differs or was not captured and a ``read_bits`` value
that differs under its mask or was not captured each fail one check. The checker prints one line for each failure and then the
summary ``N passed, M failed``. It exits with status 1 when any check fails,
when nothing was checked, or when a file cannot be read.

On a port whose ``tx_frames`` is a range, one more check compares the counter
with the number of copies captured on the port's wire, which it must equal,
because every copy that leaves is counted there once. Elsewhere the predicted
copies and the exact counter tie the two together already.

On a port whose DA_HI, DA_LO, SA_HI, SA_LO or VLAN is written in traffic, every
captured copy takes one more check. Each of the five registers (the VLAN ID
only in a tagged copy) must carry a value that the register held whole, chosen
by the copy's first preamble bit ``t_start`` and each write's ``t`` as given
below. Several writes within the margin allow every value among them.

=============================== ==============================
Write                           Value carried by the copy
=============================== ==============================
``t < t_start - 1.2 us``        the new value
``|t - t_start| <= 1.2 us``     the old or the new value
``t > t_start + 1.2 us``        the old value
=============================== ==============================

The margin of 1.2 us follows from when a write takes effect. The write takes
effect in ctl when its 32nd data bit is clocked in (interface, section 3.1),
0.1 us before ``t``, and its slice is captured in tx within 1 us of the write
(interface, section 5). The new value therefore reaches tx between
``t - 0.1 us`` and ``t + 1 us``. The MAC takes the fields at the launch, a few
tx cycles before the first preamble bit, and the last VLAN ID byte leaves
192 ns after that bit. A copy that starts more than 1.2 us after ``t`` is
launched after the capture with 0.2 us to spare for the launch, and one that
starts more than 1.2 us before ``t`` has sent its header 0.9 us before the last
data bit.

7 Streams
=========

The streams written by ``tools/gen_streams.py`` are listed below. Their seeds
are fixed, so the files are the same on every run. The first ten are
committed and run in CI, each with under about 350 us of traffic. Every stream
writes TRIM as 0 before TOD_NEXT_SEC and has one PPS edge at 1 us, so the time
is valid from 17.4 us on. No frame starts earlier than 3 us after that.

========================== ====================================================
Stream                     Content
========================== ====================================================
``full_rate``              every port takes every section, mixed C-plane and
                           U-plane frames back to back at line rate
``filtered_mix``           ports take different eAxCs, sectionId ranges and PRB
                           windows, with straddling and empty results
``early_late_dup_corrupt`` early, on-time, late and duplicated messages, bad
                           FCS, truncation, every malformed and dropped kind
``interleaved_classes``    C-plane downlink and uplink and U-plane interleaved,
                           an on-time message behind an early head
``latency_idle_1522``      1522-byte frames on time at idle ports, with the
                           window closing so that a copy later than 9.95 us is
                           outside it
``bad_fcs_queued``         bad frames queued long before their windows
``corrupt_seqid``          a sequence ID corrupted in a bad frame, followed by
                           the good message with that ID
``du_fast_ref_slow``       DU at +100 ppm, reference at -100 ppm, line rate
``du_slow``                DU at -100 ppm, reference at +100 ppm, line rate
``du_loss_midframe``       the DU clock stops for 50 us in mid-frame
``full_rate_5ms``          5 ms at line rate, every port takes every section
``min_flood_lifetime``     minimum frames held at the lifetime limit, then held
                           partial copies until every queue overflows
``du_fast_ref_slow_long``  24 ms at +100 and -100 ppm, long enough that without
                           gap shortening the backlog would pass the window slack
``du_resume_between``      the DU clock stops for 50 us 1.1 us after a frame,
                           then maximum frames back to back from its return
``du_resume_midframe``     as ``du_resume_between``, with the clock stopping
                           at byte 700 of a frame
``du_resume_gap``          as ``du_resume_between``, with the clock stopping 6
                           bytes into the 12-byte gap after a frame, which
                           du_rx loses
``du_resume_gap_kept``     the same traffic, with the clock stopping 10 bytes
                           into the gap, so that du_rx receives the frame
``du_resume_minimum``      as ``du_resume_between``, with minimum frames after
                           the return, so the first frame taken shows when
                           ingress reopened to within 0.7 us
``longest_first_piece``    first pieces whose padding would pass 1,518 bytes,
                           closed at the frame's start, behind a section not
                           taken or at the end of a frame of more than 1,494
                           data bytes, and four back to back
``frame_past_message``     U-plane frames with 1 to 400 bytes after the
                           payload, whose first pieces leave inverted without
                           an underrun
``latency_sweep_short``    the four longest selective layouts of
                           ``latency_sweep_narrow`` (1,182 and 1,522 bytes)
``latency_sweep_narrow``   15 frame lengths from 64 to 1,522 bytes against five
                           layouts of 7-byte U-plane sections and of C-plane
                           sections of type 1 and 3
``latency_sweep_wide``     the same lengths against five layouts of U-plane
                           sections of 28-byte PRBs
========================== ====================================================

``full_rate_5ms``, ``min_flood_lifetime`` and ``du_fast_ref_slow_long`` are
full-size streams, written by ``tools/gen_streams.py --full`` and run outside
CI. ``min_flood_lifetime`` is committed with the
others. The expect files of ``full_rate_5ms`` (12 MB) and
``du_fast_ref_slow_long`` (60 MB) are too large to commit, so they are written
into ``build/cases/`` at build time. Note that a flood of minimum frames alone cannot fill a queue
within the lifetime limit, because an entry leaves its queue when its window
opens. ``min_flood_lifetime`` therefore adds held partial copies of 93 entries
each after the flood to reach the queue-full drop.

The four ``du_resume`` streams run in CI with ``+resume``. Ingress reopens
about 100 us after the clock returns, where the model cannot call a frame
(section 5.5), and the DU sends without a pause. The generator therefore runs
the model once for each frame that starts within 10 us of the reopening and
once for the first frame after them, each time with the frames ahead of it
removed and the reopening placed just before it. Every copy outside those
frames must be the same in every run. The copies of those frames are marginal
in the expect file, and a counter that differs between the runs is given as a
range.

The sweep streams configure the ten ports with the filters below, so that
every frame measures ten positions at once. The sectionId of a frame's first,
last and middle section is 3000, 3001 and 3002, that of any other section
``100 + i`` for section ``i``, and every odd section starts at PRB 256, every
sixteenth (``i mod 16 = 8``) at PRB 512 and the rest at PRB 0. A frame
starts 40 us after the end of the one before plus its own wire time, so every
port is idle when it arrives, and its window opens before it and closes 50 us
after it.

==== ============================== =============================================
Port Filter (sectionId, PRB)        Sections taken
==== ============================== =============================================
0    0 to 4095, 0 to 1023           all, whole by configuration
1    0 to 4095, 0 to 1022           all, shape fixed at the last section header
2    3000, 0 to 1023                the first
3    3001, 0 to 1023                the last
4    3002, 0 to 1023                the middle
5    0 to 4095, 256 to 511          every other
6    0 to 4095, 512 to 767          every sixteenth
7    3000 to 3001, 0 to 1023        the first and the last
8    0 to 2999, 0 to 1023           all but the first, middle and last
9    100 to 199, 0 to 1023          the others among sections 1 to 99
==== ============================== =============================================

The frame lengths are 64 bytes and 128 to 1,408 bytes in steps of 128, because
the latency of a copy that waits for its frame grows linearly with the frame
length, plus 1,108 and 1,182 bytes just past the limits of 1,107 bytes (end of
the last section header) and 1,181 bytes (frame length) of the specification,
section 6.7, and 1,522 bytes. The layouts are one section alone, two halves,
many sections of one PRB, and one section of up to 255 PRBs first or last
among sections of one PRB. The narrow stream uses an IQ width of 1, so a
section of one PRB takes 7 bytes and a 1,522-byte frame holds 213 of them.
A layout that does not fit a length is left out.

The streams in the next table test the time base, the DU clock and the
buffer protocol at the pins. They are committed and run in CI. The first four
shorten the second to 10 ms and simulate 10 ms to 20 ms each, and
``make fullsecond`` writes them again with the real second (names ending in
``_full``) and runs them outside CI.

=========================== ===================================================
Stream                      Content
=========================== ===================================================
``time_step``               an edge 5 us late after a measured interval steps
                            the time, copies queued past it are dropped
``pps_loss``                no edge for 1.001 s, the returning edge steps the
                            time, the next one makes it valid
``tx_reset_need_sec``       reference at +50 ppm, a tx reset, TOD_NEXT_SEC
                            written, valid only after a measured interval
``timebase_pps_glitch``     bounces 0.998 s after an edge and 5 us after the
                            edge that ends the interval, 3.5 us windows
``du_loss_slow_clock``      RXC at 25 MHz for 40 us and at 2.5 MHz for 60 us,
                            each with queued copies
``read_far_clock_stopped``  a read of ``rx_frames`` whose address ends 200 ns
                            after the DU clock stops
``release_at_du_loss``      ten ports end their reads of one frame from 1 us
                            before to 0.7 us after the DU loss is declared
``bad_frame_at_writer``     1522-byte frames read at the writer's pointer, one
                            with a bad FCS, one cut by a DU loss
``reclaim_against_release`` each frame alone in the store, two ports releasing
                            it 2 us apart, lengths and starts varied
``merged_releases``         ten ports releasing one slot together, one port
                            releasing slots out of allocation order
``tx_reset_window_close``   a soft tx reset whose wait for the MACs spans the
                            close of a 4 us window with four copies queued
``split_bad_end``           split C-plane copies whose frame ends with a bad
                            FCS or is cut before its last section, with the
                            first piece queued or in the read engine
``last_piece_room``         queues filled so that the pieces of one split
                            message find 3 to 20 free entries
``split_marker_tx_flush``   first pieces and markers in the C-plane list and
                            whole copies in the U-plane list at a tx reset
``split_marker_time_step``  as ``split_marker_tx_flush``, with a time step in
                            place of the reset
``split_build_time_step``   a time step after a first piece is queued and
                            before the last section of its message
``split_reading_time_step`` as ``split_build_time_step``, with the first piece
                            in the read engine at the step
``read_ahead_1522``         1522-byte frames at line rate, copied whole at
                            every port while they arrive, across the ring wrap
``first_piece_status``      first pieces read whole while their frame arrives,
                            which then ends with a bad FCS
``split_build_tx_reset``    a tx reset after the first pieces of a split
                            C-plane copy are queued, before its later pieces
                            close, with one port's first piece dropped for room
``short_build_tx_reset``    a tx reset inside a message that splits on no
                            port, before its copies are shaped
``split_build_du_loss``     as ``split_build_tx_reset``, with the DU clock
                            lost inside a U-plane message that comes again
                            after the return
``split_handover_du_loss``  the DU clock lost while every port drains a
                            backlog of split copies, its port FIFO full
``du_loss_waiting_copy``    GUARD of 5 us and one short copy on every port
                            queued 10 us before its window opens, three times,
                            the DU clock stopping 0.3, 0.8 and 1.3 us after
                            the opening, so that the loss is declared while
                            the copy waits in the port FIFO and no copy may
                            start, and a last copy after the final return
``du_loss_full_queues``     860 whole copies of minimum frames on every port
                            for one air time, HORIZON + WIN_OPEN at 10,356
                            units, the DU clock stopping 2 us after the last
                            frame and 40 us before the windows open, STATUS
                            read 3 us before the stop and 32.66 us after it,
                            where STORE_EMPTY must be set
``du_loss_full_pieces``     as ``du_loss_full_queues``, with HORIZON at 7,200
                            units, 15 C-plane copies of two pieces each (22
                            and 23 extents) and 255 whole copies, 990 entries
                            on every port
``du_loss_handover_sweep``  eight DU losses under a 6 us guard, each declared
                            while every port hands the copies of twelve
                            messages of one air time to its read engine
                            (whole copies, partial copies of 2 extents and
                            split copies of 4 and 3 and of 11 and 2
                            extents). Port p's window opens 3p units after
                            port 0's, so the loss meets each port at another
                            point of its hand-overs, and every copy met is
                            counted in ``tx_flushed``
``reset_du_waiting_copy``   two soft du_rx resets (CONTROL = INGRESS_EN |
                            RESET_DU), one between DU frames and one 5 us into
                            a maximum frame, while every port sends a
                            1,514-byte copy with a 674-byte copy, and on
                            ports 6 to 9 a first piece, complete behind it in
                            the port FIFO. The copies behind are counted in
                            ``tx_flushed`` and the frames after each reset
                            leave as usual
=========================== ===================================================

``split_marker_time_step``, ``split_build_time_step`` and
``split_reading_time_step`` also shorten the second to 10 ms and have no
full-second version.

The two streams below write port registers in traffic (section 5.8). They are
committed and run in CI.

========================== ====================================================
Stream                     Content
========================== ====================================================
``enable_clear_queued``    every port takes six messages whose windows open
                           31 to 65 us after they arrive, ENABLE of ports 2, 5
                           and 8 is cleared once all six are queued and before
                           the first window opens, and four later messages
                           reach the other seven ports only
``address_write_header``   539 copies of 710 and 738 bytes held for their
                           windows at port 5 under a 3 us guard, each with a
                           write of DA_HI, DA_LO, SA_HI, SA_LO or VLAN whose
                           last data bit lies from 400 ns before to 600 ns
                           after its first preamble bit, 100 ns apart and
                           4 ns apart from 300 ns before to 100 ns after
========================== ====================================================

The two streams below test the state after power-on. They are committed and
run in CI with the default start and with a random start on four seeds
(section 4.2), and so are ``full_rate``, the three ``reset_*_midtraffic``
streams of ``tests/top/reset_streams.py`` and ``register_port``, the last with
both of its option sets (``register_port`` and ``egress_histories``).

=========================== ===================================================
Stream                      Content
=========================== ===================================================
``power_on``                no register write and no traffic, every register
                            and counter read back
``guard_at_close``          U-plane frames held for windows from their copy's
                            length to 2.5 us longer, GUARD never written
=========================== ===================================================

The expect file of ``power_on`` adds the reset value of every register and
table word of the register map in the interface document (section 4), apart
from TOD_SEC, TOD_NS and the histories, which have none. IRQ_STATUS must hold
TIME_NEED_SEC alone, and STATUS must show both PLLs locked, the DU clock
present, TIME_NEED_SEC and STORE_EMPTY set, and TIME_VALID, PPS_LOST and the
three domain resets clear. INGRESS_OPEN is not compared.

In ``guard_at_close`` every port takes one eAxC, and eight frames of 48 PRBs
in eight down to one sections arrive at least 40 us apart, each long before
its window opens. Port p's U-plane window is the longest copy's wire time,
rounded up to whole units, plus 4p units, and each frame is one section header
shorter than the one before, so the time a window leaves over its copy runs
from 0 to 2.5 us in steps of 32 ns. A copy
leaves only when that time covers its start after the opening and GUARD at the
close. The FAST run starts a copy 672 ns after the opening and the SLOW run
1.5 us after it, so with the default GUARD of 256 ns the copies with 928 ns to
1.756 us to spare are marginal. A tx guard band of 0 sends copies that both
runs drop, and copies that end after ``close - guard``.

8 Python interface
==================

The package is used from ``refmodel/`` on the Python path and needs only the
standard library of Python 3.11. Its entry points are listed below.

=========================================== ======================================
Call                                        Result
=========================================== ======================================
``read_stream(path)``                       ``Stream`` (raises ``FormatError``)
``run_model(stream)``                       ``Prediction`` with ``expect``, the
                                            two runs and the marginal copies
                                            (raises ``StreamError``)
``write_expect(expect, path, header)``      writes an expect file
``read_expect(path)``, ``read_capture``     ``Expect``, ``Capture``
``check(stream, expect, capture)``          ``CheckResult`` with ``passed``,
                                            ``failed``, ``messages`` and ``ok``
=========================================== ======================================

The frame builders and the parser are in ``fhref.frames``, the register map
in ``fhref.regmap`` and the air-time arithmetic in ``fhref.airtime``.
