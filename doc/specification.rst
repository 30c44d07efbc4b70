.. ===========================================================================
.. specification.rst : behaviour, figures and limits of the multiplexer
.. ===========================================================================

============================================
Downlink Fronthaul Multiplexer Specification
============================================

1 Design
========

The multiplexer (fhmux) receives one 1 Gb/s RGMII link from the DU and sends
filtered copies of its eCPRI real-time control and IQ messages on ten RGMII RU
ports. Every received frame is written once into a payload store of four banks.
The message builder checks each message's application header, and the filter of
each port decides which of its sections the port takes. The port's copy then waits
in the port's queue until its transmit window opens. The port's read engine copies
the copy's bytes from the store into the port FIFO, and the transmit MAC rewrites
the fields that differ per port and launches the copy only inside its window. A
frame is freed when the last port that took it has finished reading it. IQ data
are never altered, and the RU receive direction is handled by a separate uplink
combiner.

The message subset, with every field position and the acceptance rules, is given
in "Fronthaul Message Subset and Header Layout". Pins, register addresses, table
layouts and the SPI protocol are given in the interface document. This
specification refers to registers by name.

The device is an LFE5U-85F in the CABGA381 package, speed grade 8. The units are
listed in the following table with their clocks. The block RAM figures are
estimates of the plan, as are the requirements' figures of 54,700 LUT4 and 131
EBR. The place-and-route records give the use of the built design.

================================================ ===== ======= =========
Unit                                             Count Clock   Block RAM
================================================ ===== ======= =========
DU MAC and section parser                        1     du_rx   4
Payload store, frame table and read engines      1     dp      66
Message builder                                  1     dp      0
Filters and eAxC remap                           10    dp      10
Queues and retimers                              10    dp      30
Transmit MACs and sequence IDs                   10    tx      20
Time base                                        1     tx      0
Registers, counters and header histories         1     ctl     14
================================================ ===== ======= =========

The clocks are listed below. Every crossing between them is asynchronous and goes
through the project's crossing blocks (two-flop synchronizers, toggle pulses,
quasi-static buses with a commit handshake and dual-clock FIFOs with Gray
pointers).

======= =============================== ================ ===================================
Clock   Source                          Frequency        Contents
======= =============================== ================ ===================================
du_rx   DU PHY RXC                      125 MHz ±100 ppm RGMII receive, MAC, section parser,
                                                         ingress history writes
tx      PLL A from the 25 MHz reference 125 MHz          transmit MACs, time base, egress
                                                         history writes
tx90    PLL A, 90 degrees               125 MHz          TXC output registers only
ctl     PLL A                           50 MHz           SPI, registers, counter and history
                                                         reads, MDIO, clock monitor
dp      PLL B                           90 MHz           store, read schedule, builder,
                                                         filters, queues, retimers
======= =============================== ================ ===================================

Configuration for dp and tx is held once in the ctl register file and once in the
domain that uses it, in slices (the dp globals, each port's dp set, the tx guard
and each port's tx set). A write to one of these registers first waits until the
previous one has been captured in every slice, which takes about 10 ctl cycles,
and then writes the ctl register. The slice's request toggles one ctl cycle after
the write, from a flag registered beside the toggle. The destination copies
the whole slice two of its own cycles after it sees the toggle, so a slice changes
in one destination cycle. The destination copy has no reset and is captured while
its domain is in reset. If a slice has not answered within 63 ctl cycles, as when
PLL B has lost lock and the dp clock has stopped, the write goes ahead, and the
slice is captured again once the open handshake ends, so the last value written
always arrives. The U-plane compression default for du_rx, TOD_NEXT_SEC and TRIM
cross with a hold register of their own and are delivered after the destination
leaves reset.

The filter tables (FILTER_A and FILTER_B) cross to dp one word at a time, through a
hold register of their own, and each port's filter writes its table RAM on the dp
clock. A table write waits like a configuration write until the previous word has
been captured in dp. The filter writes a word in the first cycle in which no look-up
reads its table, at most two dp cycles after the word arrives. A word is in the RAM
at most 0.2 µs after the register file takes it, two ctl cycles to the request toggle
and at most ten dp cycles from there to the write. A word that goes ahead after the
63-cycle wait, because the dp clock is stopped or dp is held in reset, replaces the
one that waits in the hold register. Of the words written in that time only the
first and the last reach the table, so the host writes the table again after such
an event. REMAP words cross to each port's tx side on their own and do not wait.

The design can be built with an eleventh RU port. Where a figure changes with the
port count, the value for eleven ports is given beside the one for ten.

2 Messages and windows
======================

2.1 Acceptance
--------------

A frame is checked and parsed in the du_rx domain by the rules of the header
layout document, section 6. A message that passes them is handed to the message
builder in dp, which checks it further. The checks are applied in the order of the
following table, and a message is counted under the first check that drops it.

==== ================= ================================================== ===================
Step Where             Drop condition                                     Counter
==== ================= ================================================== ===================
1    du_rx, frame      ingress closed (ingress enable clear in CONTROL,   ``rx_closed``
     start, or while   dp in reset, DU-loss sequence not finished)
     it arrives
2    du_rx, frame      the du_rx FIFOs lack room for a maximum frame      ``rx_overflow``
     start
3    du_rx             header layout rules up to the application header   as the header layout
4    builder           eAxC ID matches no valid EAXC_MATCH entry          ``rx_unknown_eaxc``
5    builder           duplicate (section 2.4)                            ``rx_duplicate``
6    builder           time invalid                                       ``rx_time_invalid``
7    builder           Delta above HORIZON (section 2.3)                  ``rx_horizon``
8    builder           frame not stored (no slot or ring space)           ``rx_store_full``
==== ================= ================================================== ===================

The first valid EAXC_MATCH entry whose eAxC ID equals the message's gives the
ingress index (0 to 31). A message accepted by the builder takes one share of its
frame for every candidate port (section 3.1). A stored frame whose message is
dropped has its slot written with a count of zero.

A frame that ends bad is counted once, under the first of these causes: runt,
oversize, receive error or FCS error (both ``rx_fcs_error``), truncated,
malformed. The message drop counters and the frame error counters are independent,
so a frame can be counted in one of each. A frame whose message is dropped at the application
header is judged at its end for MAC faults only (runt, oversize, receive error,
FCS), not for truncation or bytes past its message.

A frame whose message passed the checks of step 3 and which carries bytes after
its eCPRI payload, other than the padding of a frame to 60 bytes, is malformed.
du_rx ends it for the store and the message builder at the first such byte, in
the cycle in which the end of a frame of that length would have been seen, with a
malformed status. The rest of the frame is not stored, and the frame is counted
at its real end, with all of its bytes. Its bad status therefore reaches the ports
as early as that of a frame of its message's length, which the padding of a first
piece counts on (section 3.4).

2.2 Air time
------------

Time is counted in units of 64 ns. One second is 15,625,000 units, a 10 ms radio
frame is 156,250 units and a 1 ms subframe is 15,625 units. The local absolute
frame number is ``AFN = seconds x 100 + floor(ns / 10,000,000)``, and frameId
carries its low 8 bits. The frame number of a message is the one with the
message's frameId that lies nearest to the local AFN, so the difference
``d = frameId - AFN`` is taken modulo 256 in the range -128 to 127.

The air time of a message, in units, is::

    air = (AFN + d) x 156,250 + subframeId x 15,625 + S(mu, slotId, symbol)

where the symbol is symbolId on the U-plane and startSymbolId on the C-plane and
mu is the NUMEROLOGY register (0 for 15 kHz, 1 for 30 kHz). S is the start of the
symbol inside its subframe. With the basic time unit Tc = 1 / (480,000 x 4,096) s,
a symbol lasts (2,048 + 144) x 64 / 2^mu Tc, and symbol 0 and symbol 7 x 2^mu of
each half subframe last 16 x 64 Tc longer. S is the sum of the lengths of the
symbols before it in the subframe, converted to units and rounded down::

    S = floor(Tc_count x 3,125 / 393,216)

For example, symbol 1 at mu 0 starts at 2,208 x 64 = 141,312 Tc, which is 1,123.0
units, and slot 1 at mu 1 starts at 983,040 Tc, which is 7,812.5 units and is
rounded down to 7,812. The values of S are given in the following table.

====== ============ ============ ============
Symbol mu 0, slot 0 mu 1, slot 0 mu 1, slot 1
====== ============ ============ ============
0      0            0            7,812
1      1,123        565          8,378
2      2,237        1,123        8,935
3      3,352        1,680        9,493
4      4,467        2,237        10,050
5      5,582        2,795        10,607
6      6,697        3,352        11,165
7      7,812        3,910        11,722
8      8,935        4,467        12,280
9      10,050       5,025        12,837
10     11,165       5,582        13,395
11     12,280       6,140        13,952
12     13,395       6,697        14,510
13     14,510       7,255        15,067
====== ============ ============ ============

A subframeId above 9, a slotId of 2^mu or more, or a symbol above 13 makes the
message malformed at its application header. ``Delta = air - now`` is the distance
of the air time from the local time at the moment the builder processes the
application header.

2.3 Windows and the horizon
---------------------------

Each message belongs to one of three timing classes, and each port has a window
per class. The classes are listed below.

===== ================== ===================================
Class Name               Messages
===== ================== ===================================
0     C-plane downlink   message type 2, dataDirection 1
1     C-plane uplink     message type 2, dataDirection 0
2     U-plane            message type 0 (always downlink)
===== ================== ===================================

WIN_OPEN and WIN_CLOSE (16 bits each, in units) give how long before the air time
the window opens and closes, with WIN_OPEN above WIN_CLOSE. The window of a copy
is ``[air - WIN_OPEN, air - WIN_CLOSE]`` of its port and class.

A message with Delta above HORIZON is dropped (``rx_horizon``). A message whose
Delta is 0 or more but below a port's WIN_CLOSE is queued and dropped by that
port's retimer as ``late_queue``. A message with a negative Delta is queued with its air
time set one unit before the local time, so that every port finds its window
closed and drops it as ``late_queue``. This is done because the queue holds the
air time modulo 2^18 units (16.8 ms), and a message more than about 8 ms late
would otherwise be taken for an early one.

2.4 Duplicates and sequence gaps
--------------------------------

The builder keeps the last accepted sequence ID per ingress index and plane. A
message whose sequence ID equals it is a duplicate and is dropped. Any other
message that passes every check is accepted, and is counted in ``rx_seq_gap`` when
its ID is not the last accepted ID plus one (modulo 256). The last accepted ID is
updated only when the message's frame ends good, so a corrupted sequence ID in a
bad frame cannot make the next good message a duplicate. A message dropped at
steps 6 to 8 of section 2.1 does not update it. A dp reset and the DU-loss
sequence clear the values, and the first message of each index and plane after
them is neither a duplicate nor a gap.

3 Filters and copies
====================

3.1 Filters
-----------

A port is a candidate for a message when PORT_ENABLE is set and the port's filter
entry for the message's ingress index enables the message's plane (enable_c or
enable_u in FILTER_A). The builder presents every section to the ten filters. A
section passes when ``section_lo <= sectionId <= section_hi`` and it lies wholly
inside the PRB window, ``prb_lo <= startPrb`` and ``startPrb + numPrb - 1 <=
prb_hi``. The same rule applies to startPrbc and numPrbc on the C-plane. A section
whose sectionId is in range and which lies partly inside the window is dropped and
counted in ``sec_straddle``, because IQ is never cut. Every other section that
fails is counted in ``sec_filtered``. Clearing PORT_ENABLE removes the port from
the candidates of every later message. Copies it has already accepted still leave
in their windows, so the port falls quiet within 688 µs.

An entry passes by configuration when its ranges are full (sectionId 0 to 4,095
and PRB 0 to 1,023). The copy is then whole, and its shape is fixed at the
application header. Otherwise the copy is built as one or more pieces, whose
shapes are fixed as the sections arrive (section 3.4). A copy that passes every
section and is never split is whole. A copy none of whose sections pass is empty,
releases its share at once and is counted in ``msg_empty``.

3.2 Header rewrite and eAxC remap
---------------------------------

The transmit MAC rewrites the fields listed below and copies every other byte,
every IQ byte included, unchanged.

=============================== ====================================================
Field                           Value in the copy
=============================== ====================================================
Destination address             the port's DA register
Source address                  the port's SA register
VLAN ID                         the port's VLAN register, only in a tagged frame
                                (PCP and DEI are kept, and an untagged frame stays
                                untagged)
ecpriPayload                    recomputed for each piece
eAxC ID                         the port's REMAP entry for the ingress index
numberOfSections (C-plane)      the number of passing sections in the piece
Sequence ID                     per port, egress eAxC and plane (section 3.3)
E bit, subsequence ID           1 and 0, as received
Padding                         a 60-byte frame keeps its padding, a first piece is
                                padded with zero bytes to the length of section 3.4,
                                and a later piece to 60 bytes
FCS                             recomputed, inverted in the cases of section 4.7
=============================== ====================================================

No copy is longer than 1,518 bytes without its FCS, the largest frame of the
message subset. A whole copy or a later piece is never longer than its ingress
frame, while a padded first piece can be (section 3.4).

3.3 Sequence IDs
----------------

Each port numbers its copies with an 8-bit counter per egress eAxC and plane,
assigned when the copy is launched. Each piece of a split copy is a message of its
own and takes the next ID when it is launched. The first copy launched after a tx
reset gets 0. Only launched copies and pieces take an ID, so the RU sees no gap for
one that was dropped. C-plane uplink and downlink messages of one eAxC share the C-plane
counter. The counter is kept per ingress index and plane, which equals per egress
eAxC only while a port's REMAP entries are distinct among the indices it takes for
one plane (section 13). A REMAP change keeps the counter of the index, so the new
egress eAxC continues the numbering of the old one.

3.4 Pieces
----------

A piece is an eCPRI message of its own. It holds the message's header, from the
destination address to the last byte before the first section, followed by the
passing sections it carries, and has its own ecpriPayload, numberOfSections and
sequence ID. Its extents are the maximal runs of copied bytes, so consecutive
passing sections form one extent, and in the first piece a passing first section
joins the header's extent.

The split rule works on byte offsets alone. The filter keeps one open piece, and
p0 is the offset of the open piece's first passing section. Each section record
(offset o, length n) is applied to the open piece, which it joins if it passes. If
the open piece then holds a passing section, ``o + n - p0 >= 680`` and the section
is not the message's last, the piece is closed and a new, empty one opens for the
sections that follow. The last section always closes the open piece. No passing
section therefore waits for more than SPLIT_SPAN = 680 bytes of arrival before
its piece's shape is fixed. The value is derived in section 6.7.

The first piece of a copy is padded so that it cannot end before its frame's
status has reached the MAC, and it never waits for its trailer. Its wire length,
from the destination address to the end of the padding and without FCS, follows
the rules below. L is the piece's data length, F the ingress frame's length
without FCS (the message length of the application header, at least 60), o the
offset of the section record that closed the piece, w the number of tx cycles
from the moment the piece's header word is at the head of the port FIFO to its
launch, and v the number of tx cycles from the moment its start condition of
section 4.4 first holds to its launch.

1. The shape word carries the longest length ``W0 = max(L + 24, 60, F + 80 - o)``.
   The 80 bytes cover the status path after the frame's last FCS byte and the
   24 bytes the metadata re-read behind the piece's last data word (section 6.7).
2. The MAC sends ``W = max(min(L + 24, 1518), 60, W0 - w)`` bytes. The header
   word reaches the MAC only after byte o has arrived, so a byte time of waiting
   is a byte time less of padding needed.
3. No piece is longer than 1,518 bytes without its FCS. The MAC launches a first
   piece only once ``W0 - w <= 1518`` and ``L + 24 - v <= 1518``.
4. A first piece whose frame's status is final when the read engine reads its
   metadata word is sent as a later piece, padded to 60 bytes only, and rules 1
   to 3 do not apply to it. Its frame has ended, so no status can follow its FCS.

The padding is zero bytes after the eCPRI payload, and the RU finds the message's
end from ecpriPayload (header layout, section 7). Later pieces are padded to
60 bytes only and follow start rule 1 of section 4.4. A partial copy that is
never split is a first piece.

The bound of rule 3 is derived from rule 1 and the split rule. A first piece
leaves out at least one section, of at least 7 bytes, so ``L + 24 <= F + 17``,
which is at most 1,535 bytes. The status term ``F + 80 - o`` is at most
1,572 bytes, since F is at most 1,518 and o at least 26, and it is above 1,518
only when ``o < F - 1438``, that is for a piece closed within 80 bytes of its
frame's start. By the split rule such a piece is closed by a section that starts
before byte 80 and either ends the message or reaches 680 bytes past the piece's
first passing section. The hold of rule 3 therefore lasts at most 54 byte times
(432 ns) for the status term, and only for pieces closed before byte 80, and at
most 17 byte times (136 ns) for the data term, and only for pieces of more than
1,494 data bytes. Neither moves the piece's FCS against its frame's status. Each
byte time of holding takes one byte off the status padding, and a launch v byte
times after the start condition has the piece's last data word v byte times
further ahead of the wire, because the start threshold keeps a launch at the
start condition from running dry (section 6.5). Section 6.7 gives the latency.

A piece closed at a split keeps the copy's share, and only the copy's last piece
returns it. When the copy was split and the sections after the last split hold no
passing one, a release marker takes the last piece's place (section 4.1).

4 Copy path
===========

4.1 Enqueue
-----------

A candidate port enqueues a whole copy when its shape is fixed and each piece when
it closes. The entry costs are given in the following table, where E counts a
piece's extents with its header extent.

==================== ======= ===================================================
Item                 Entries Layout
==================== ======= ===================================================
whole copy           1       head
piece                2 + E   head, shape, one extent per run of bytes
release marker       2       head, shape with no extents
reservation          2       held from a copy's first queued split until its
                             last piece or marker is enqueued
==================== ======= ===================================================

A whole copy or an unsplit piece that finds fewer free entries than it needs is
dropped, counted in ``q_full``, and its share is released at once. When the first
split of a copy enqueues a piece, the queue reserves 2 entries for the copy's last
piece or marker. A piece that keeps the share is enqueued only if its own entries
and the reservation are free. If they are not, it is dropped and counted in
``q_full`` without a release, and the copy goes on. The last piece may use the
reservation as well as the free entries. If it does not fit, it is counted in
``q_full`` and a marker is enqueued from the reservation. If no earlier piece of
the copy is queued, because each was dropped for room, the last piece, an empty
remainder or a message cut before its last section releases the share at once.

A marker is also enqueued when the remainder after a split holds no passing
section, and when the message ends before its last section after a piece was
queued. The open piece of a message that ends before its last section is counted
in ``tx_bad_frame`` unless it is an empty remainder. A tx flush or invalid time
that meets a copy being built counts each of its later pieces in ``tx_flushed``.
The copy still ends as above, with a marker once one of its pieces was queued and
with a release at once otherwise, and the marker is enqueued during the flush as
well. A DU-loss flush clears the copy without a release or a marker. A message
whose window opens before that of the last copy still queued in the same port and
class is counted in ``out_of_order`` and queued behind it.

4.2 Retimer
-----------

Each port's retimer works on dp time. It drops a class head whose window has
closed (``late_queue``) and releases its share, unless the head is a piece that
keeps it. Of the heads whose window is open, it hands the one that opened first to
the read engine. No copy is handed over
before its window opens, so a copy waiting for its window never blocks an on-time
copy in the port FIFO. When the time becomes invalid through a step or a PPS
loss, every queue is flushed and its copies are counted in ``tx_flushed``, and
the MAC discards every copy already in the port FIFO, counted in
``tx_time_step``. A tx reset also flushes every queue, counted in
``tx_flushed``.

A release marker carries its copy's window and reaches the head of its class
list only after the copy's pieces. In its window it is handed to the read engine,
which reads the metadata word and posts the release. A marker whose window has
closed, or that reaches the head in a tx flush or while the time is invalid, is
dropped by the retimer and released by the queue, and a dropped last piece of a
split copy is released in the same way. The copy's first piece can still be in
the read engine at that point, so the queue posts either release only once the
engine has taken every entry handed to it and every read of them has returned.
Markers are not counted. The DU-loss flush and a dp reset clear them with
everything else.

4.3 Read engine
---------------

Each port queue hands its entries to its read engine through a slice of two
registered entries placed beside the engine, so every signal between the queue
and the engine starts at a flip-flop. Inside a copy the slice passes one entry
per cycle, and an entry reaches the engine no earlier than the cycle after the
slice takes it. The queue takes its next head from the class lists only when,
one cycle earlier, the engine was idle or leaving its release, the slice was
empty and the port FIFO was ready. A copy therefore never leaves the class lists
while the engine is busy with another, and the retimer can still drop it as late.
The engine decides its metadata read in the cycle it takes a whole copy's head or
a partial copy's shape entry, which makes up for the slice's cycle, so
back-to-back copies meet the same schedule slots as they would over a direct
connection (section 6.3).

The read engine waits until the port FIFO has room for the whole copy (header
word, shape word, data words and trailer), so it never stalls in the middle of a
copy. It then
reads the frame's metadata word. A copy whose frame is already known to be bad is
dropped there, counted in ``tx_bad_frame`` and released. Otherwise the engine
writes the header word and turns the copy's extents, in increasing address order,
into store words at one word per cycle. The header word of a partial copy is
followed by a shape word with the piece's wire length and its first-piece flag,
taken from the piece's first extent entry, ahead of every data word. The engine
never takes a word at or past the writer's progress pointer, and never a word
beyond the frame's received end.

A word taken waits in the queue of its bank, which holds four words. At each of
its slots the engine issues the oldest waiting word of the bank offered, so the
next words of the current and the following extents are read in whatever order
the schedule allows. At most 16 words are between the bank queues and the port
FIFO, and a reorder buffer of 16 words writes them to the FIFO in address order.

When the status was still pending at the first read, the engine re-reads the
metadata word once every data word has been issued and the writer has finished
the frame. The trailer word with the final status follows the last data word.
The share is released when the last read has returned. A piece that keeps the
share posts no release, whether it is read, dropped for a bad frame or abandoned.
For a release marker the engine reads the metadata word for the slot, posts the
release and writes nothing to the port FIFO.

A dp reset and the engine's clear empty the slice. The engine's drain follows
the store's DU-loss flush by one cycle, in the same cycle as the queue's
registered copy of the flush, from which the queue abandons the entry it
presents and presents no further one. The engine takes and discards every entry
that reaches it while it drains, those held in the slice included, and they are
counted as section 11 gives. The slice takes nothing while the flush lasts, so
no entry from before the flush reaches the engine after drain and clear have
ended. A tx reset and the flush for invalid time leave the slice alone, because
in those cases the queue still hands over the rest of a copy it has begun.

4.4 Start rule
--------------

The transmit MAC starts a copy when its header word is in the port FIFO and one of
the following holds:

1. The copy is a later piece of a split copy, its status was pending at the read,
   and its trailer is in the FIFO.
2. In every other case, at least ``min(L, 64 + 24 x E)`` bytes of the copy are in
   the FIFO, where L is the copy's length without FCS and E its number of extents
   (1 for a whole copy).

The MAC counts port FIFO words, not bytes. An extent occupies up to two words
more than its bytes fill, so the MAC waits for 8 + 5 x E words of a partial copy
and 8 + 3 x E words of a whole copy, which hold at least 64 + 24 x E bytes. The
shape word is taken with the header and is not counted. The cap at L lets a short
copy start once it is complete, when its status was already final or when it is a
first piece, whose trailer it does not wait for. A whole copy or a later piece
whose trailer reports a bad frame before it starts is discarded, counted in
``tx_bad_frame`` and takes no sequence ID. A first piece is sent whatever its
trailer reports, and a bad frame inverts its FCS. A first piece is also held
until it fits in 1,518 bytes (rule 3 of section 3.4). The threshold is derived in
section 6.5.

4.5 Launch rule
---------------

The MAC launches a copy only when both edges of the window, narrowed by GUARD
(in ns), allow it on the tx time::

    t_start >= open + GUARD
    t_start + (8 + L + 4) x 8 ns <= close - GUARD

where t_start is the start of the first preamble bit and L is the copy's length
without FCS, padding included. For a first piece L is ``min(W0, 1518)``, its
longest wire length, with W0 taken from the shape word (section 3.4), while the
start threshold of section 4.4 counts its data words alone. The piece sent can be
shorter than that and never longer. A first piece sent as a later piece (rule 4
of section 3.4) uses its own length. A copy that fails the rule is discarded,
counted in ``tx_late``, and takes no sequence ID. A copy that arrives before
open + GUARD waits for it.

4.6 Gap
-------

The gap between frames on an RU port is 12 bytes, not counting the 8-byte
preamble. While the port FIFO holds a further header word whose window is already
open, the port is behind its arrivals and the gap is shortened to 8 bytes. The gap
is never shorter than 8 bytes, and the RU MACs must accept it.

4.7 Bad frames and inverted FCS
-------------------------------

A started frame always runs to the length given in its header word. The outcomes
for a copy whose frame is bad or whose data stop are given in the following table.

===================================================== ================================ ====================================
Case                                                  Outcome                          Counted in
===================================================== ================================ ====================================
frame known bad when the read starts                  dropped by the read engine       ``tx_bad_frame``
bad trailer before a whole copy or later piece starts discarded by the MAC             ``tx_bad_frame``
copy not yet started during a DU loss (section 11)    discarded by the MAC             ``tx_flushed``
frame found bad after a first piece was read          completed, FCS inverted          ``tx_inverted_fcs``
frame found bad after the start                       completed, FCS inverted          ``tx_inverted_fcs``
truncated or du_rx-reset frame, copy started          writer's zero fill, FCS inverted ``tx_inverted_fcs``
data stop in a started copy (DU loss, dp reset)       0x00 filler under the fields of  ``tx_underrun``, ``tx_inverted_fcs``
                                                      section 3.2, FCS inverted
trailer of a started copy absent at its FCS           FCS inverted                     ``tx_underrun``, ``tx_inverted_fcs``
===================================================== ================================ ====================================

No copy leaves with a valid FCS over bytes whose ingress FCS was not checked good.
The last case cannot occur within the budgets of sections 6.5 and 6.7.

5 Time base
===========

5.1 Time of day
---------------

The time of day is kept in the tx domain as seconds (32 bits), nanoseconds (30
bits) and a fraction of a nanosecond (32 bits). Every tx cycle it advances by
8 ns plus TRIM, a signed fraction of a nanosecond. TOD_SEC and TOD_NS read it, and
STATUS shows whether it is valid.

5.2 Acquisition
---------------

After a tx reset the time is invalid and TIME_NEED_SEC is set in STATUS and
IRQ_STATUS. The host writes the seconds of the next PPS edge to TOD_NEXT_SEC. At
the next accepted edge the time is loaded with (TOD_NEXT_SEC, 0). The time becomes
valid 2,048 tx cycles (16.4 µs) after the first accepted edge, at or after the
load, that ends a measured interval. An interval is measured when the edge comes
0.999 s to 1.001 s after the previous accepted edge, and TRIM is set from it at
that edge. A load on an edge without a measured interval therefore waits one more
second, so no copy is timed against an untrimmed reference. TIME_NEED_SEC is not
set again by a later step or PPS loss, because the seconds carry on.

After a PPS loss the returning edge steps the time to the nearest whole second,
which raises TIME_STEP, and the time becomes valid only after the next measured
interval. A TRIM written before the first load does not
count again, because the PPS source may have changed while it was missing.

The host can instead write TRIM before the load. A written TRIM counts as a
measured interval, so the time becomes valid 2,048 tx cycles after the load edge,
and the next measured interval replaces it. This serves a restart after a short
PLL A unlock, when the host restores the TRIM it read before, and a reference that
the host knows to be accurate. The testbench writes TRIM as 0, because a simulated
second is too long to run.

5.3 Slew, step and PPS loss
---------------------------

An edge is accepted when it comes at least 0.999 s after the previous accepted
edge. Earlier edges are ignored, which rejects glitches and bounces on the PPS
input. At an accepted edge the phase error e is the local time's distance from the
nearest whole second, between -0.5 s and 0.5 s, and the actions are as follows.

============================= ================================================================
Condition                     Action
============================= ================================================================
abs(e) below 1 µs             e is slewed out over the next second and TRIM is corrected
abs(e) of 1 µs or more        the time is stepped to the nearest whole second, made invalid for
                              2,048 tx cycles, and every copy not yet started is dropped
                              (queued ones in ``tx_flushed``, those in the port FIFO in
                              ``tx_time_step``), TIME_STEP is raised in IRQ_STATUS
no accepted edge for 1.001 s  the time is made invalid, PPS_LOST is set in STATUS and
(125,125,000 tx cycles)       IRQ_STATUS, and it is acquired again as in section 5.2 without
                              host action
============================= ================================================================

The holdover is therefore at most 1.001 s. The 2,048 cycles of invalid time let dp
see the change through its synchronizer and drop every copy accepted under the old
time before a copy is accepted under the new one.

5.4 Time in dp
--------------

dp receives the local time as a 24-bit Gray count of 64 ns units (T64), which
changes by at most one per tx cycle while the time is valid, and the valid flag
through a two-flop synchronizer. The time base also sends a snapshot (frame number
modulo 256, offset inside the frame in units, and T64 at that moment) through a
commit handshake. It sends one after every load or step and at least every 2^16 tx
cycles (524 µs). dp keeps its frame position from the latest snapshot and T64, and
treats its time as valid only while the flag is set and it holds a snapshot taken
in the current valid period and received after its own last reset. T64 wraps every
1.07 s, so an older snapshot cannot be used.

5.5 Time error and guard band
-----------------------------

The error of the tx time against the PPS edges is bounded as shown in the
following table. Two figures are assumptions about the PPS source and the
reference oscillator, marked as such.

=================================== ========= =================================================
Contribution                        Bound     Basis
=================================== ========= =================================================
PPS sampling on the tx clock        8 ns      one tx cycle, the synchronizer delay compensated
PPS jitter at the pin               20 ns     assumed
TRIM from one interval              56 ns     2 x (8 + 20) ns over 1 s
Reference wander over 1.001 s       50 ns     assumed, at most 0.05 ppm change within 2 s
TRIM resolution and rounding        6 ns      2^-32 ns per cycle gives 0.03 ns per second
Time base error                     140 ns
Quantization of the dp time         64 ns
GUARD needed                        204 ns    default 256 ns
=================================== ========= =================================================

At an accepted edge the error before correction is at most the residue of the
previous correction (sampling and jitter, 28 ns) plus the drift over one interval
(TRIM error and wander, 106 ns), which is 134 ns. The slew removes it over the
next second while new drift builds up, so the bound also holds between edges and
through the 1.001 s holdover. It is rounded up to 140 ns. GUARD narrows both
window edges and must cover the time base error and the quantization of the dp
time. The default of 256 ns leaves 52 ns in hand.

6 Budgets
=========

6.1 Payload store and frame slots
---------------------------------

The store and frame table figures are derived in the following table. L is a
frame's length without FCS (60 to 1,518 bytes).

=========================== ========================================================== ===============
Figure                      Derivation                                                 Value
=========================== ========================================================== ===============
Store size                  4 banks x 4,096 words x 8 bytes                            131,072 bytes
Stored size of a frame      ceil(L / 8) words and the metadata word                    9 to 191 words
Admission reserve           a frame is stored only if 193 words are free               193 words
Store depth at line rate    a frame stores at most L + 15 bytes and takes L + 24       at least
                            bytes of wire time, (16,384 - 193) x 8 bytes at 125 MB/s   1.036 ms
Longest stay of a frame     queue stay (6.2) 663 µs, port FIFO wait 33 µs, read 7 µs   703 µs
Peak occupancy              703 µs of line rate, maximum frames                        67 %
Frame slots                 the ring holds at most 16,384 / 9 = 1,820 minimum frames   2,048
=========================== ========================================================== ===============

The ring therefore runs out before the slots do, and within the limits of section
13 neither runs out. The reclaimer frees slots in order, so the oldest frame still
held decides the occupancy. That is why the stay of a frame, and not the average,
is compared with the store depth.

6.2 Queue depth and lifetime limit
----------------------------------

Each port's queue holds 1,024 entries of 36 bits in one pool common to the three
class lists. Minimum frames arrive at 1,488,095 per second (84 bytes of wire time,
672 ns each), so 1,024 whole copies cover 688 µs of arrivals.

An entry stays in the queue at most ``HORIZON - WIN_CLOSE``. A head is dropped
when its window closes, and an entry behind it leaves no later than its
predecessor or its own closing, whichever is later. The lifetime limit is set
conservatively on ``HORIZON + max(WIN_OPEN) + 25 µs <= 688 µs``, over every port
and class, which in units is::

    HORIZON + max(WIN_OPEN) <= 10,359

A piece costs 2 + E entries (section 4.1). The worst case at line rate is a
C-plane message of type 1 with n sections of 8 bytes, of which a port takes every
other one starting with the second. Unsplit, it costs floor(n / 2) + 3 entries for
(54 + 8n) x 8 ns of wire time. Each split adds 3 entries (the later piece's head,
shape and header extent) and comes at most once per 680 bytes of the message. The
untagged message of 186 sections splits at sections 85 and 171 into pieces of 43,
43 and 7 sections, which take 46, 46 and 10 entries, 102 entries for 12.34 µs of
arrival. That is 8.27 entries per µs, so the queue covers 124 µs of arrivals. While such a message arrives, its copy
also holds the 2 entries reserved for its last piece or marker. A selective
configuration must keep the entries of the copies arriving at a port within any
span of ``HORIZON + max(WIN_OPEN) + 25 µs`` at 1,024 or fewer, counting each piece
and each reservation. Copies beyond that are dropped and counted in ``q_full``.

6.3 Bank bandwidth and read schedule
------------------------------------

Consecutive store words are striped across the four banks (bank = address modulo
4). The writer owns port A of every bank. Port B serves the read engines in a
fixed 12-slot schedule in which slot s of bank b belongs to requester
``(s - 3b) mod 12``. Requester r then meets banks 0, 1, 2 and 3 at slots r, r+3,
r+6 and r+9, in striping order. The bandwidth figures follow.

================================= ===================================================== =================
Figure                            Derivation                                            Value
================================= ===================================================== =================
One bank port                     64 bits at 90 MHz                                     5.76 Gb/s
All bank ports                    4 banks x 2 ports                                     46.1 Gb/s
Writes on port A                  a frame stores fewer bytes than its wire time (6.1)   below 1 Gb/s of 23
Read share per requester          8 bytes per 3 cycles at 90 MHz                        240 MB/s
Read share against line rate      240 MB/s against 125 MB/s                             1.92 x
Reads offered on port B           10 (11) requesters x 1.92 Gb/s                        19.2 (21.1) Gb/s
Extent of k words                 issued once the words before it are, in one round of  at most
                                  the four banks per four of its words                  12 x ceil(k / 4)
                                                                                        cycles
Extent of n bytes                 k <= n / 8 + 1.75 words, 12 x ceil(k / 4) <= 3k + 9   at most
                                                                                        4.17n + 158 ns
Copy whose words crowd one bank   one word per round                                    133 ns per word
Bank queue to port FIFO           decision 2, first word 1, read 8, reorder buffer and  14 cycles
                                  FIFO write 3
Read of any copy                  shape, metadata read and header 30 cycles, 48 rounds  at most 6.9 µs
                                  over 190 words, pipeline 11 cycles
Read engine per minimum copy      take and metadata wait 12, metadata to header 9,      51 to 62 cycles
                                  eight words 27, return 8, release and next head 6
================================= ===================================================== =================

The requirements' figure of 15.7 Gb/s (11 Gb/s of writes and reads at 70 %
efficiency) is met by port B alone.

After its header word the last word of each extent of a copy is in the port FIFO
within 12 x ceil(k / 4) cycles for every extent up to it, plus 14 cycles, at any
schedule phase. The look-ahead therefore keeps a copy near its share across extent
jumps. A copy of 90 runs of two words each, as in the lifetime-flood test, is read
in 6.6 µs, where reading one extent after the other took 18 µs. The worst case is
a copy whose words crowd one bank, such as runs of one word 32 bytes apart, which
gets one word per round of 12 cycles.

A copy ends on the slot of its last word's bank. When a port takes consecutive
frames, the next metadata word lies in the following bank, so back-to-back copies
of minimum frames take 51 cycles each, 84 % of the 60.5 cycles between minimum
frames arriving back to back. A single copy of a minimum frame takes up to 62
cycles from its hand-over to the next hand-over. The hand-over slice of section
4.3 adds nothing to either figure. The next head reaches the engine 4 cycles
after its release instead of 3, and the metadata read is decided as the head
arrives instead of a cycle later, so the read meets the same slot.

6.4 Release rate
----------------

Each candidate port posts exactly one release per stored frame. The count engine
applies releases in passes of 4 dp cycles, and one pass applies every release of
the same slot that is at the head of a port's release FIFO. The figures follow.

============================== =========================================== ==================
Figure                         Derivation                                  Value
============================== =========================================== ==================
Count engine rate              one pass per 4 cycles at 90 MHz             22.5 M passes/s
Releases needed                10 (11) ports x 1.488 M frames/s            14.9 (16.4) M/s
Load                           without any merging                         66 % (73 %)
Release FIFO per port          entries                                     4
============================== =========================================== ==================

6.5 Port FIFO and start threshold
---------------------------------

Each port FIFO is 512 words of 72 bits, which hold 4,096 data bytes. Two passing
runs of a copy are always separated by a filtered section of at least 7 bytes, so
they never share a store word, and a copy takes at most 193 FIFO words (190 data
words, the header, the shape word and the trailer). The FIFO therefore holds two
copies of maximum size. The padding of a first piece is made by the MAC and takes
no FIFO word.

The start threshold ``min(L, 64 + 24 x E)`` bytes keeps a started copy from
running dry. An extent of n bytes touches k <= n / 8 + 1.75 store words, reaches
the port FIFO within 12 x ceil(k / 4) cycles of the extent before it (section
6.3) and is sent in 8n ns. The shortfall per extent is at most
133 x ceil(k / 4) - 8n ns. It is largest for the smallest section (7 bytes, a
U-plane section with udIqWidth 1 and no compression) spread over two words, where
it is 77 ns or 9.7 bytes against the 24 bytes allowed. The next largest is 59 ns,
for 26 bytes over five words. A copy of one-word runs that crowd one bank falls
behind by up to this amount at every run and is the worst copy.

The 64-byte base covers one store word at the writer and one at the reader
(16 bytes), the 14 cycles from bank queue to port FIFO (19.4 bytes), the crossings
(about 6 bytes) and a DU clock 200 ppm slower than the local one over a maximum
frame (0.3 bytes), with 22 bytes spare. The allowance per extent is kept at
24 bytes, 14 bytes above the need, so that a whole copy keeps its threshold of
88 bytes, on which the FCS rule below and the latency of section 6.7 rest.

As an example, a port that takes every fifth section of a C-plane message with
180 sections of 8 bytes makes three pieces, of 17, 17 and 2 sections (section
3.4). It reads each taken section, two words, within 12 cycles (133 ns) and sends
it in 64 ns. The first piece's 17 sections fall at most 1.2 µs (147 bytes) behind
on the wire, and the threshold of 64 + 24 x 18 = 496 bytes, capped at the
piece's 166 bytes, holds the piece until it is complete.

For a whole copy read behind the writer, the threshold also keeps the copy's FCS
behind its frame's status. The copy lags its frame by at least 704 ns (88 bytes),
or starts only when complete if it is shorter, and the status reaches the MAC at
most 0.64 µs after the frame's last FCS byte (section 6.7).

6.6 Gap shortening
------------------

A port must keep up with a DU clock up to 200 ppm faster than the local one (DU at
+100 ppm, reference at -100 ppm). With 1,522-byte frames back to back a frame
takes 1,542 bytes of wire time, and without shortening a port falls behind by
200 µs per second. Shortening the gap from 12 to 8 bytes gains 4 / 1,542 =
2,594 ppm, which is 13 times the need. For minimum frames the gain is 4 / 84 =
47,600 ppm.

A split costs wire time. The later piece repeats the message's header (26 to 38
bytes) and adds its own preamble, FCS and gap, 46 to 58 bytes per split against
the 4 bytes gained by the shorter gap. A port that takes every section of
back-to-back 1,522-byte frames through a selective entry therefore needs up to
3.5 % more than line rate and falls behind. Such a port must use an entry that
passes by configuration (section 13, rule 8), whose copies are never split.

6.7 Same-bit latency
--------------------

The same-bit latency is the time from a bit's arrival at the DU pins to the
departure of the same bit on an RU pin. For a copy sent as pieces it is taken on
the first byte of each section, and the header bytes that a later piece repeats
are not counted. For a whole copy every bit has the same
latency, equal to the time between the starts of the two preambles. For a partial
copy the bits at the start of the frame have the largest. The requirement is at
most 10 µs for a section already in its window at an idle port, which has an empty
queue and FIFO and no frame on its wire.

The latency of a whole copy whose entry passes by configuration is made up as
follows, for a tagged 1,522-byte U-plane frame.

===================================================== ======================= ========
Stage                                                 Allowance               Time
===================================================== ======================= ========
Preamble and headers up to the application header     38 bytes                304 ns
MAC and parser to the record FIFO                     8 du_rx cycles          64 ns
Record FIFO crossing                                  4 dp cycles             44 ns
Builder checks, air time, count and metadata word     16 dp cycles            178 ns
Filter, enqueue and hand-over by the retimer          13 dp cycles            144 ns
Read engine: header word, metadata, first data word   23 dp cycles            256 ns
Start threshold, 10 more data words                   30 dp cycles            333 ns
Port FIFO crossing and MAC start                      7 tx cycles             56 ns
Total                                                                         1.38 µs
===================================================== ======================= ========

By then about 164 bytes of the frame have arrived, so the 88 bytes of the
threshold are already in the store. A copy queued before its window opens starts
at an idle port within 1 µs of open + GUARD.

A selective filter fixes a piece's shape at the section header that closes it
(section 3.4). A first piece must not reach its FCS before its frame's status has
reached the MAC, which happens at most 0.64 µs after the frame's last FCS byte,
as derived below. The trailer must be at the head of the port FIFO 3 tx cycles
before the FCS, when the MAC latches the copy's status.

===================================================== ======================= ========
Stage after the last FCS byte                         Allowance               Time
===================================================== ======================= ========
FCS check and frame end in du_rx                      4 du_rx cycles          32 ns
Data FIFO, writer's last word and status merge        20 dp cycles            222 ns
Publish delay and the read engine's finished flag     3 dp cycles             33 ns
Metadata re-read: slot wait, read, trailer write      23 dp cycles            256 ns
Port FIFO crossing to the MAC's head                  8 tx cycles             64 ns
MAC: trailer taken, status latched for the FCS        3 tx cycles             24 ns
Total                                                                         0.63 µs
===================================================== ======================= ========

The writer's stages were measured at 18 dp cycles (192 to 200 ns from du_rx's
frame end to the writer's finish) and the whole path at 0.47 to 0.55 µs in
latency_sweep_short, for read engines that were idle at the frame's end. The
re-read waits up to 13 cycles for the engine's slot of the metadata word's bank,
8 cycles for the read and 2 for the trailer. A copy that waits for its trailer
starts later than this, because the record of its end must also reach the MAC's
start decision. The 0.63 µs are 78.9 byte times, rounded up to 80 bytes.

A first piece closed at the section record at offset o has its header word at the
head of the port FIFO no earlier than the arrival of byte o. It starts w tx cycles
later, and its FCS starts 8 + W byte times after its start. With
``W >= F + 80 - o - w`` the FCS is due no earlier than byte F + 88 of the frame's
arrival, while the status is at the MAC by byte F + 4 + 78.9. The MAC counts w
from the cycle it takes the header word, which is never earlier than the word's
arrival at the head, and the length it sends lags that count by one cycle, so
both errors make the piece longer.

A first piece can also still be read when its frame ends, and then its trailer
follows its last data word. Once the frame is finished, the trailer is written at
most 14 dp cycles (156 ns) after that word, and the MAC needs it 3 tx cycles
before the FCS. ``W >= L + 24`` keeps 24 byte times (192 ns) between the last data
byte and the FCS. A first piece therefore starts on its threshold. A piece of more
than 1,494 data bytes is held ``L + 24 - 1518`` byte times after its threshold is
met and padded to 1,518 bytes (rule 3 of section 3.4). A launch at the threshold
would not run dry, so the held launch has its last data word in the FIFO that many
byte times before the wire takes it, and the trailer still comes in time. Later
pieces are not padded beyond 60 bytes. A later piece whose status was pending at
its read starts with its trailer, and it normally follows its first piece, which
ends after the status.

The bounds below rest on an assumption about the read engine. It is taken to read
a copy at 3 dp cycles per store word, except where the copy's words crowd one bank,
which gives one word per 12 dp cycles in that bank. The start threshold must then
cover only the read's shortfall against the wire. The largest shortfall comes from
a port that takes one 8-byte section in every four, all in one bank, which is read
at 133 ns per section and sent in 64 ns, 69 ns per 32 bytes of span or 2.16 ns per
byte. The read wait of the threshold for a piece of span S is therefore at most
the 64-byte base (8 words, 267 ns) plus 2.16 S ns, which is 1.74 µs at S = 680.
Today's engine, with a schedule jump of up to 12 cycles per extent, reads slower
than this, and the bounds hold only once the faster read is in place.

The worst case for a section in a first piece is its first passing byte p0, at an
idle port with the window open. The piece closes at a section record that starts
before p0 + 680, and its header ends at most 11 bytes later. The piece sends its
header, up to 38 bytes for a tagged C-plane message of type 3, ahead of that byte.
The stages are given in the following table.

===================================================== ======================= ========
Stage, first piece                                    Allowance               Time
===================================================== ======================= ========
Arrival from p0 to the end of the closing header      680 + 11 bytes          5.53 µs
MAC and parser to the record FIFO                     8 du_rx cycles          64 ns
Record FIFO crossing                                  4 dp cycles             44 ns
Builder, section record                               4 dp cycles             44 ns
Filter, piece commit and hand-over by the retimer     25 dp cycles            278 ns
Read engine: header and shape words, metadata, data   23 dp cycles            256 ns
Start threshold read wait (assumed read rate)         base, 2.16 ns a byte    1.74 µs
Port FIFO crossing and MAC start                      7 tx cycles             56 ns
Preamble and the piece's header ahead of p0           8 + 38 bytes            368 ns
Total                                                                         8.37 µs
===================================================== ======================= ========

A later piece's first passing byte p0' lies at least 680 bytes after its first
piece's p0, and p0 is at least the header's length. The bytes of the frame, FCS
included, that arrive after p0', added to the header that the later piece sends
ahead of it, therefore come to at most 1,522 - 680 bytes. The first piece's
header word reaches the MAC at most 0.74 µs after its closing header (the
table's stages up to the read engine, and the FIFO crossing). Its padding counts
from there, so a first piece padded for its status ends at most 100 byte times
plus that delay after the frame's last FCS byte, however long it waited for its
threshold. The 100 bytes are the 80 bytes of padding past the frame, the 12 by
which the closing header may end after byte o and the preamble. The later
piece then follows the gap and its preamble.

===================================================== ======================= ========
Stage, later piece                                    Allowance               Time
===================================================== ======================= ========
Rest of the frame after p0', less the header ahead    1,522 - 680 bytes       6.74 µs
First piece's end past the frame's last FCS byte      100 bytes               800 ns
First piece's header at the MAC after closing header  as above                0.74 µs
Gap and preamble of the later piece                   12 + 8 bytes            160 ns
Total                                                                         8.44 µs
===================================================== ======================= ========

SPLIT_SPAN sets the balance of the two bounds, which are ``10.16 S + 1,465`` ns
and ``13,878 - 8 S`` ns for a span of S bytes. They meet at S = 684, and
S = 680 gives 8.37 µs and 8.44 µs. Note that the
first-piece bound takes the read wait as the shortfall of the assumed read rate,
while the MAC's threshold of 8 + 5 x E words holds a piece of many extents until
it is complete. The later-piece bound also leaves out the later piece's own read.
A later piece whose status was pending at its read starts with its trailer, which
follows its last data word, and its read begins only at its closing record. A
later piece of 50 extents crowded in one bank is read at up to 12 dp cycles an
extent, which takes up to 6.7 µs after its closing record. The measured worst is therefore above 10 µs (section 14). A
first piece longer than its padding ends later, but it also carries the frame up
to its closing section's end, so its later piece's first byte arrives later too.
Such a piece holds long runs of few extents, with a read wait under 0.6 µs, and its
later piece leaves within 8.6 µs.

The holds of rule 3 of section 3.4 leave both bounds as they are. The status term
holds only a piece closed before byte 80. Its first passing byte arrives at most
91 bytes before the end of its closing header, against the 691 bytes of the first
row of the first-piece table, which leaves 4.8 µs for a hold of at most 432 ns.
The data term holds only a piece of more than 1,494 data bytes, which leaves out
at most 23 bytes and so has at most four extents. Its read wait is then at most
the 64-byte base and four shortfalls of 77 ns (0.58 µs), and with the hold of at
most 136 ns it stays inside the 1.74 µs of the first-piece table. Neither hold
moves the end of a first piece against its frame's end, so the later-piece table
is not changed.

A whole copy fixed at its last section header, when every section passed and no
split was made, spans less than 784 bytes from its first section and meets the
first-piece bound. An early copy is not affected, because its frame is complete
before its window opens, and starts within 7.2 µs of open + GUARD (the read of
section 6.3 and the hand-over). Its status is final at the read, so a first piece
among early copies is not padded past its data (rule 4 of section 3.4).

6.8 Logic budget
----------------

The design must leave the placer room to keep each unit together, and the
eleven-port build must fit in the same device. The budget is set in logic
cells after packing (the TRELLIS_COMB cells of nextpnr-ecp5's utilisation
report, 83,640 on the device), with the eleven-port build at no more than
85 % of them. A build of n ports uses c + n x p cells, where p is the share of
one port (filter, queue, retimer, read engine, transmit port and the port's
counters and histories) and c is the rest. Holding the ten-port build near
80 % gives the two figures of the budget, derived in the following table.

============================== ========================================== ========
Figure                         Derivation                                 Cells
============================== ========================================== ========
Eleven ports, at most          0.85 x 83,640                              71,094
Ten ports, near                0.80 x 83,640                              66,912
One port's share p             71,094 - 66,912                            4,182
Common logic c                 66,912 - 10 x 4,182                        25,092
============================== ========================================== ========

The place-and-route records give the packed cells of each build against these
figures.

7 Buffer protocol and reference counts
======================================

The payload store is a ring of 16,384 words of 8 bytes. The frame table has 2,048
slots, each holding a frame's start address (14 bits) and reference count (4
bits). The protocol between the writer, the builder, the ports, the count engine
and the reclaimer follows these rules.

1. **Allocation.** At a frame's first word the writer takes the next slot in order
   and, if that slot and at least 193 words are free, writes the frame from the
   ring head.
   Otherwise the frame is consumed without being stored and the builder counts it
   in ``rx_store_full``. The ring is allocated contiguously in 8-byte words and is
   never rewound.
2. **Count before visibility.** For a stored frame the builder writes the count
   (the number of candidate ports, possibly zero) into the slot, and then the
   metadata word. No port can enqueue a copy before the metadata word is in the
   bank.
3. **Readers behind the writer.** The writer's progress pointer carries a wrap
   bit beside its 14 address bits. A read engine reads word a only when a lies
   behind the pointer in 15-bit modular order, so a full ring is never taken for
   an empty one. It never reads beyond its frame's received end.
4. **Status.** At the end of a frame the writer merges the final status into the
   metadata word before it counts the frame as finished. A read engine that saw a
   pending status re-reads the word after that.
5. **One release per share.** Every candidate port posts exactly one release per
   frame, either when its read engine's last word of the copy's last piece has
   returned, when it reads or drops the copy's release marker, or when the port drops the
   whole copy or its last piece (queue full, empty result, late in the queue, bad
   frame at the read, flush). A piece that keeps the share posts no release
   whatever its fate, and a marker is enqueued behind such pieces to return it. A
   copy that the MAC discards later has already been released.
6. **Count engine.** Releases pass through per-port FIFOs of 4 entries. A pass
   takes the slot at the head of the lowest-numbered non-empty FIFO, pops every
   FIFO head equal to it, reads the count, and writes the count less the number
   popped, 4 dp cycles after it started. Passes do not overlap, and a port whose
   FIFO is full holds its release. A count never goes below zero.
7. **Reclaim.** The reclaimer frees slots in allocation order, each only when the
   writer has finished the frame and its count is zero, and returns the frame's
   words to the ring. It reads the tail slot on the frame table's port A in cycles
   without a builder write. A read whose address equals a count-engine write in
   the same cycle or within the read's latency is discarded and repeated.
8. **Flushes.** A tx reset flushes every port's queue, and each entry is released
   through the normal path. The DU-loss sequence empties the store at once: the
   read engines are made idle first, then the queues, the release FIFOs, the
   frame table and the ring are cleared together without any release, so no
   release from before the flush reaches a slot allocated after it. A dp reset
   clears all of these by itself.

These rules must ensure that every slot is freed exactly once per allocation, that
no word of a freed or reused slot is read, that each port launches the copies of
one timing class in the order it enqueued them, that nothing deadlocks, and that
the store is empty (STORE_EMPTY in STATUS) once the input stops and the queues
have drained.

7.1 Model-checking results
--------------------------
The buffer protocol and the count engine were model-checked in Murphi (Rumur v2025.02.02) before their RTL was written. The buffer protocol model covers 2 ports, 3 frame-table slots, an 8-word ring, frames of one metadata word and 1 or 2 data words, 2 timing classes with queues of depth 2 and release FIFOs of depth 2, with DU loss and a tx reset of one port. The count engine model covers the frame table RAM, the count engine and the reclaimer cycle by cycle on the dp clock, with 2 ports, 3 slots, a 2-bit count and release FIFOs of depth 2. A third model checks the release of copies sent in pieces. It covers 2 ports, 2 slots, an 8-word ring, frames of one metadata word and 2 data words, and 2 timing classes that share a queue pool of 4 units per port. A port's copy is whole or selective, and a selective copy can be split into a keep_share piece and a last piece or release marker, with the marker's reservation, queue full at every step, a bad end before and after the split, late drops of pieces and markers, DU loss, a tx reset and a time step. Its read engine reads the data words of an entry in any order. ``make model`` runs the three models and their planted-bug variants. The runs, their figures and what each model leaves out are in the run record, Model Checking of the Buffer Protocol and Count Engine.

The last run of ``make model`` gave the figures below, with 3 verifier threads (MODEL_THREADS=3) on a machine shared with other jobs. Each of the 17 planted variants stopped on its own error, and the whole run took 10 min 32 s with compilation.

=================================== ========== =========== ======
Model                               States     Rules fired Time
=================================== ========== =========== ======
buffer protocol                     15,930,712 81,961,550  262 s
split copies                        6,761,872  41,909,054  146 s
count engine                        89,755     538,113     5 s
count engine, DISCARD_WINDOW=0      90,817     545,993     5 s
=================================== ========== =========== ======

The split copies model leaves out a second keep_share piece in one copy, a full ring, section contents, padding and the MAC, and the counters. Its read engine finishes the reads of one entry before it takes the next, so the RTL must post no release before the reads of the port's earlier entries have returned. Queue costs are scaled (whole copy 1, piece 2, marker and reservation 1), which keeps their order.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL must implement the following rules. The models pass with them, and the first three rules were added after the models showed a fault without them. Rules M13 to M19 come from the split copies model, where a planted variant that breaks each of them fails.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Rule
     - Reason
   * - M1
     - A frame is accepted only when the free ring words exceed its size (metadata word plus data words), so the ring never fills completely. A stricter limit, such as keeping room for a maximum-size frame, also meets this rule.
     - A frame that filled the ring exactly put the writer pointer on the start of the tail frame. The tail copy's metadata read waited for the pointer, and nothing else could move it (deadlock).
   * - M2
     - The DU-loss flush clears the release FIFOs and any count engine pass in flight, together with the store pointers, the frame-table pointers and the queues.
     - A release left in a FIFO across the flush reached the next allocation of the same slot (release for a free slot, or a count one short).
   * - M3
     - The writer writes the final status into the metadata word before its progress pointer passes the last data word of the frame.
     - A read engine at the pointer otherwise read the last word and then read the metadata word again before the status was in it, so a bad frame could leave with a valid FCS.
   * - M4
     - A read engine that reads in address order may read a word when its address differs from the writer's progress pointer. It starts at the metadata word, which is written before the copy is offered. A read engine that reads ahead follows M18.
     - Under M1 the ring is never full, so inequality is enough and no wrap bit is needed. The 14-bit start address in the frame table and the queue entry is sufficient. A read engine may instead compare its slot with the writer's current slot and, for that slot only, its word index with the words written. That form does not stall on a full ring either, but it was not model-checked.
   * - M5
     - When a frame ends early (bad FCS, truncation, DU loss), the writer moves its pointer past the whole allocated extent after writing the status.
     - Every started copy can then read to its announced length, so DU loss can wait for every read engine to finish without a stall.
   * - M6
     - A late drop and a copy flushed by a tx reset are released by the port queue, which keeps the slot number of every queued head. An abandoned copy is released by the port's read engine after it reads the frame's metadata word, which supplies the slot number. A copy is abandoned only after its metadata word has been read. Keep_share pieces post no release (M13), and a dropped last piece or marker follows M16.
     - A release is addressed by slot. The queue keeps the 11 bits of a head's slot in spare bits of its pool and link words, so a dropped copy costs no store read. The buffer protocol model reads the metadata word for the slot instead, which posts the same release.
   * - M7
     - A copy whose frame has already ended bad when its metadata word is first read is dropped and released. A copy that has passed that read completes and ends with an inverted FCS if its frame ends bad.
     - This is the point where a port first learns the frame status.
   * - M8
     - Every offer of a frame is resolved (enqueued or refused) before a good end of frame, and the builder accepts the next frame only after every offer of the previous one is resolved. At a bad end, a candidate still unoffered refuses and releases. A port in tx reset refuses every offer. A copy with a keep_share piece queued follows M14 instead.
     - The count written at acceptance then always equals the releases that will arrive.
   * - M9
     - DU loss closes ingress, aborts the frame in progress, lets every read engine finish its copy and flushes once all are idle. A tx reset stops launches on that port, and each of its queued entries is released through the normal path (M6).
     - The flush needs no release, and the tx flush returns every share, so the store always empties.
   * - M10
     - The reclaimer keeps one tail read in flight and discards it if the count engine writes the tail slot in the read's issue cycle. The planned compare, which also covers the cycles up to the decision, is correct as well.
     - A read in the same cycle as a write on the other port returns undefined data, which could free a slot with a count of one. A read that only precedes a write returns a count at least as high as the true one, so the wider compare is not needed for safety and may be dropped if it helps timing. A second read in flight would address the next slot once the first one frees the tail.
   * - M11
     - The count engine's read never meets a builder write of the same word, and no two writes meet on one word. The count engine may therefore write back the start address that it read together with the new count.
     - Releases for a slot exist only after its table entry is written, and the builder writes only a free slot.
   * - M12
     - The count engine may take the release FIFOs in any order. The RTL's lowest-numbered-first merge is one such order.
     - The buffer protocol model allows any order and passes.
   * - M13
     - Only the last piece of a copy, or the release marker queued in its place, releases the port's share. A keep_share piece posts no release when it is read, dropped late, flushed, dropped by a time step, found bad at its metadata read or abandoned. A dropped or flushed keep_share piece leaves the queue without a store read.
     - A keep_share piece that released when it was read gave back the share while the copy's last piece was still queued, and the slot could be freed before that piece was read.
   * - M14
     - Once a keep_share piece of a copy is queued, the share is released only by an entry queued behind it in the same class list, either the last piece or a marker. This holds when the remainder is empty or does not fit, when the frame ends bad or is truncated before its last section, and when a tx flush or invalid time meets the copy while it is built, in which case the marker is queued during the flush. A copy releases at once only if no piece of it was ever queued. A DU-loss flush clears the copy in progress with the queues, without a release.
     - A release at once on a bad end, in a flush or whenever no earlier piece was still queued, was posted while the keep_share piece was queued or in the read engine. That piece then read a frame that its port no longer held.
   * - M15
     - The first keep_share piece of a copy that is actually queued reserves room for a marker (2 entries). A keep_share piece that would take the reservation is queued only if the free entries cover the piece and the reservation, and it is otherwise dropped while the copy goes on. The last piece may use the reservation and the free entries, and a marker always takes the reservation. Neither a tx flush nor a time step returns the reservation.
     - With no reservation, or with the reservation tied to the first split when that piece was dropped, a marker found the pool full while the keep_share piece was queued. The port could then neither queue the marker nor release.
   * - M16
     - A marker at the head of its class list is released in every mode, exactly once. In its window the retimer hands it to the read engine, which reads its metadata word and posts the release. When its window has closed, in a tx flush and while the time is invalid, the retimer drops it and the queue posts the release without a store read. A dropped last piece of a split copy is released by the queue in the same way. The queue posts such a release only once the read engine has taken every entry handed to it and every read of them has returned. A marker writes nothing into the port FIFO and is not counted.
     - A time step that dropped a marker like a copy left the share unreleased, so the slot never reached count zero and the store never emptied. A dropped marker or last piece that was released at the drop gave back the share while the copy's keep_share piece was still in the read engine, which then re-read the metadata word of a freed slot.
   * - M17
     - Every piece of a copy and its marker go to the class list of the copy's first queued piece, and the retimer hands them over in queue order.
     - A last piece or marker in another class list was handed over while its keep_share piece was still queued.
   * - M18
     - A read engine that reads ahead issues each word only when the word lies behind the writer's progress pointer in the 15-bit modular order of rule 3. A compare for inequality with the pointer (M4) is sufficient only for reads in address order.
     - A whole copy is queued before its data are written. With the inequality test the read ahead issued the second data word while the pointer stood on the first, and read an unwritten word.
   * - M19
     - A piece re-reads the metadata word for its trailer once all its words have been read and the writer has passed the last word of the frame. For a keep_share piece that word lies beyond the piece's own last word.
     - A keep_share piece that re-read the status after its own last word found it still pending, so a frame that ended bad later could have left with a valid FCS.

Directed tests from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample and each hazard that a rule above closes becomes a directed test. The scenarios are listed below. Tests 1 to 3 come from counterexamples found while the models were written, test 4 from the planted reclaimer fault, and tests 5 and 6 cover M6, M9 and M12. Tests 7 to 12 come from the planted variants of the split copies model.

.. list-table::
   :header-rows: 1
   :widths: 6 22 38 34

   * - Test
     - Case
     - Stimulus
     - Expected result
   * - 1
     - Release in flight at DU loss (M2)
     - Every port copies one long frame. The DU clock is removed so that the last ports post their releases in the last cycles before the flush, and in a second run a port refuses a copy (queue full) in the cycle in which the DU link is lost. After the DU clock returns, frames that reuse slot 0 and the next slots are sent.
     - No release reaches a slot of the new allocation (a bound assertion on the count engine sees no release for a free slot and no count below zero). Every candidate port sends complete copies of the new frames, and the store is empty at the end.
   * - 2
     - Ring filled exactly (M1, M4)
     - Ports' windows are held closed so that copies stay queued while frames fill the store, starting from a ring head that is not at word 0. The last frame is sized so that the free words equal its size exactly. The run is repeated with a frame one word shorter, which leaves exactly one word free. The windows are then opened.
     - The exact-fit frame is dropped whole and counted as a no-space drop. The shorter frame is accepted. Every held copy launches in its window with the right bytes, no read engine stalls, and the store is empty at the end.
   * - 3
     - Reader at the writer pointer on a bad frame (M3, M5, M7)
     - An idle port passes whole messages. A 1,522-byte U-plane frame already in its window arrives with a bad FCS, so the read engine follows the writer pointer to the last word. A second run truncates the frame by removing the DU clock in mid-frame.
     - The copy leaves at its announced length with an inverted FCS (with filler after the truncation), never with a valid FCS. Its release follows the final status, and the store is empty at the end.
   * - 4
     - Reclaimer read against a count write (M10)
     - Unit test of the store. The tail frame has two candidate ports. The first port's release is placed so that the count engine's write (count 2 to 1) falls in each cycle from three before to three after the reclaimer's tail read.
     - The tail slot is never freed before the second port's release is applied. The second port's copy is read with the right bytes, and the slot is freed once, after the count reaches zero.
   * - 5
     - Merged and out-of-order releases (M12)
     - Two ports release the same slot in one cycle, and one port releases two slots out of allocation order (copies in two timing classes, the later one launched first).
     - One count engine pass subtracts 2 for the merged releases. The later slot reaches zero first but is freed only after the earlier one, in order.
   * - 6
     - Late drops and a tx reset flush (M6, M9)
     - One port holds several queued copies in two classes. One head is dropped late, and then the port's tx reset is asserted while another port reads the same frames.
     - Each dropped or flushed copy is released exactly once, after one metadata read. The other port's copies are correct, no copy launches on the reset port, and the store is empty at the end.
   * - 7
     - Bad end after a split (M13, M14, M19)
     - One port takes the first and the last section of a long C-plane message, so the copy is split and its first piece is queued. The frame then ends with a bad FCS. Further runs truncate it before its last section, hold the first piece's window closed so that the piece is still queued at the bad end, and open it so that the piece is in the read engine.
     - With a bad FCS every section has arrived, so the last piece is already queued, and it is dropped at its metadata read with the share's release. With the truncation a marker is queued behind the first piece. Either way the port posts exactly one release, after the first piece's last read. The first piece never leaves with a valid FCS. The slot is freed once and the store is empty at the end.
   * - 8
     - Last piece without room (M14, M15)
     - A port's queue is filled so that the first piece of a split copy finds room for itself and the reservation only. A second run leaves no room for the first split, which is dropped, and room for a later one. A third run takes no section after the split.
     - The last piece is counted in ``q_full`` and a marker is queued from the reservation, or the marker follows the empty remainder. A marker always finds room, each share is released once after the earlier pieces, and the store is empty at the end.
   * - 9
     - Markers in a tx flush and a time step (M16, M17)
     - A marker and its first piece are queued in one class list, with copies in a second class list of the port. The port's tx reset is then asserted. A second run makes the time invalid by a step instead.
     - The first piece is dropped without a release and the marker is released once, counted in neither ``tx_flushed`` nor ``tx_time_step``. No entry of the copy is handed over ahead of an earlier one, and the store is empty at the end.
   * - 10
     - Read ahead behind the writer (M18)
     - An idle port in its window takes whole copies of 1,522-byte frames, so each copy is read while its frame arrives. A bound assertion compares every word that the read engine issues with the writer's progress.
     - No word is issued at or past the writer's pointer, and every copy leaves with the received bytes.
   * - 11
     - Status of a first piece (M19)
     - The first piece of a split copy is read completely while its frame still arrives, and the frame then ends with a bad FCS.
     - The piece's trailer carries the bad status, so the piece leaves with an inverted FCS or is discarded, never with a valid FCS.
   * - 12
     - First piece in the read engine at a drop (M14, M16)
     - The first piece of a split copy is in the read engine, waiting for its frame's end, when the time steps, and the copy ends during the invalid time with an empty remainder. Further runs end the copy with a last piece, drop its marker or last piece late, and assert the port's tx reset instead of the step.
     - A marker is queued behind the piece, or the last piece is dropped, and the share is released once, after the piece's status re-read. No store read meets a freed slot, and the store is empty at the end.

8 Counters
==========

Every counter is 32 bits wide, wraps, and is cleared by a write of any value.
Counters keep their values through a reset of their domain, and events that occur
while the domain is in reset are not counted. The global counters are listed in
the following table.

========================= =================================================================
Counter                   Counts
========================= =================================================================
``rx_frames``             frames with a valid preamble and SFD, good or bad. A valid
                          preamble is up to seven bytes of 0x55 followed by the SFD
                          (0xD5). Anything else before the SFD is not a frame and is
                          counted nowhere.
``rx_bytes``              bytes from destination address to FCS of those frames
``rx_fcs_error``          frames with an FCS error or a receive error (RX_ER)
``rx_runt``               frames shorter than 64 bytes
``rx_oversize``           frames longer than 1,522 bytes
``rx_truncated``          frames that end before the eCPRI payload size is reached
``rx_malformed``          malformed messages, at the application header or later
``rx_not_ecpri``          frames whose EtherType is not 0xAEFE
``rx_unsupported``        messages outside the subset
``rx_fragment``           messages with the E bit clear or a non-zero subsequence ID
``rx_unknown_eaxc``       messages whose eAxC ID is not in EAXC_MATCH
``rx_duplicate``          duplicate messages
``rx_seq_gap``            accepted messages whose sequence ID is not the last plus one
``rx_horizon``            messages beyond the horizon
``rx_time_invalid``       messages dropped because the time was invalid
``rx_store_full``         messages whose frame was not stored
``rx_closed``             frames dropped whole because ingress was closed at their start
                          or closed while they arrived
``rx_overflow``           frames dropped whole for lack of room in the du_rx FIFOs
``rx_cplane``             C-plane messages that passed the header checks of the parser
``rx_uplane``             U-plane messages that passed the header checks of the parser
``rx_sections``           sections received whole, of the messages in the two counters above
========================= =================================================================

A frame is counted in ``rx_frames`` and ``rx_bytes`` and then by cause. A receive
fault at the MAC (FCS or RX_ER, runt, oversize) and the parser's verdict on the
headers are counted side by side, so a message whose headers passed is counted in
``rx_cplane`` or ``rx_uplane`` even when its frame ends bad, and a truncated or
malformed body adds ``rx_truncated`` or ``rx_malformed``. A frame dropped whole at
the gate counts only ``rx_closed`` or ``rx_overflow``. A frame still arriving when
ingress closes (at a dp reset or when INGRESS_EN is cleared) is cut and counted in the same way, in ``rx_closed``
alone, even when its headers had passed the parser or its FCS is wrong. If its
headers had already reached the builder, the builder's verdict on its message is
counted as well.

The counters of each port are listed below. They count pieces, so a split copy
adds to them once per piece. Every whole copy and every piece that a port makes
ends in exactly one of ``tx_frames``, ``tx_late``, ``tx_bad_frame``,
``tx_time_step``, ``q_full``, ``tx_flushed`` and ``late_queue``, and a share with
no passing section ends in ``msg_empty``. The copies lost in a dp reset and the
release markers are not counted.

========================= =================================================================
Counter                   Counts
========================= =================================================================
``tx_frames``             copies and pieces launched, including those sent with an
                          inverted FCS, counted, with ``tx_bytes``,
                          ``tx_inverted_fcs`` and ``tx_underrun``, when the copy's
                          last FCS byte has left
``tx_bytes``              bytes from destination address to FCS of launched copies
``tx_late``               copies discarded by the launch rule
``tx_bad_frame``          copies dropped before launch because their frame ended bad
``tx_inverted_fcs``       launched copies sent with an inverted FCS
``tx_underrun``           launched copies completed with filler (also in
                          ``tx_inverted_fcs``)
``tx_time_step``          copies in the port FIFO discarded because the time was
                          invalid
``q_full``                copies dropped because the queue lacked entries
``out_of_order``          copies queued although their window opens before their class
                          predecessor's
``sec_straddle``          sections dropped because they lie partly inside the PRB window
``sec_filtered``          sections outside the sectionId range or the PRB window
``msg_empty``             candidate messages with no passing section
``tx_flushed``            copies dropped by a flush (tx reset, DU loss, invalid time),
                          queued or in the port FIFO
``late_queue``            copies dropped by the retimer because their window had closed
========================= =================================================================

The counters of each ingress index are listed below.

========================= =================================================================
Counter                   Counts
========================= =================================================================
messages                  messages of this index accepted by the builder
sections                  section headers of those messages that reached the builder
drops                     messages of this index dropped by the builder (duplicate, time
                          invalid, horizon, store full)
========================= =================================================================

9 Header histories
==================

Eleven histories of 64 entries each keep the last headers seen: one at ingress,
written in du_rx for every section header parsed, and one per RU port, written in
tx for every launched copy or piece with the fields of its first section. Each entry is 128
bits wide and holds the fields listed below. The bit layout is given in the
interface document.

=================================== ====================== ======================
Field                               Ingress entry          Egress entry
=================================== ====================== ======================
record number (32 bits)             yes                    yes
eAxC ID                             as received            as sent
sequence ID                         as received            as assigned
plane                               yes                    yes, with the class
frameId                             no                     yes
subframeId, slotId, symbol          yes (slotId bit 0)     yes
sectionId, startPrb, numPrb         yes                    of the first section
parser count                        yes                    no
length, partial, VLAN               no                     yes
FCS inverted, underrun              no                     yes
=================================== ====================== ======================

The record number counts the entries written since configuration and is not cleared by
a reset of the writing domain. Record n is held in entry n modulo 64, and
HIST_COUNT gives the next record number of each history. The entries and the
ingress count are read on the ctl clock alone, so they stay readable after the
datapath hangs or loses its clock. The count of an egress history is sampled in
tx on request. tx and ctl both come from PLL A, so the tx clock runs whenever ctl
does, and the sample is answered while tx is held in reset.

10 Resets
=========

Each domain has a reset that is asserted asynchronously and released
synchronously. Configuration registers and tables are cleared only at power-on.
The copies of configuration held in du_rx, dp and tx are kept through a reset of
their domain. The dp and tx copies follow every write during the reset, and the
du_rx copy is committed again after it, so every domain resumes with the current
configuration without host action. Counters and histories are kept. No
port accepts a transfer while the logic behind it is in reset. The dual-clock
FIFOs and bridges hold off both sides until both have left reset and have cleared
their pointers through a flush handshake.

The effect of each domain's reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 20 26 26 20

   * - Domain
     - Causes
     - Effect in the domain
     - Seen elsewhere
     - Resumes
   * - du_rx
     - DU clock lost or below 32 MHz, soft reset in CONTROL, power-on
     - frame in progress aborted, both du_rx FIFOs flushed
     - dp runs the DU-loss sequence (section 11), started copies of the aborted
       frame complete with filler and an inverted FCS, frames arriving during the
       reset are not counted
     - ingress opens at the first frame start after the reset ends and the FIFOs
       are flushed
   * - dp
     - PLL B unlock, soft reset in CONTROL, power-on
     - store, frame table, release FIFOs, queues, retimers, last accepted sequence
       IDs and dp time cleared
     - du_rx cuts the frame it is receiving and drops every frame that starts
       during the reset (``rx_closed``), each MAC completes the frame on its wire
       (filler and an inverted FCS if its data stop) and discards the rest of its
       FIFO uncounted
     - ingress opens at the first frame start after the reset ends and the FIFOs
       are flushed, and the builder drops messages (``rx_time_invalid``) until a
       fresh snapshot has arrived (at most 524 µs)
   * - tx
     - PLL A unlock, soft reset in CONTROL, power-on
     - MACs and sequence IDs (restart at 0), time base invalid with TIME_NEED_SEC
     - dp flushes every queue (``tx_flushed``), the builder drops messages
       (``rx_time_invalid``)
     - copies flow once the host has written TOD_NEXT_SEC and the time is valid
       (section 5.2)
   * - ctl
     - PLL A unlock, power-on
     - SPI slave, bridges, MDIO and interrupt logic
     - The datapath runs on with its configuration. The clock monitor has no
       reset and keeps its verdict on the DU clock.
     - the first SPI transfer whose CS_N falls after the reset ends

A soft tx reset is applied once every MAC is between frames. The MACs start no
frame after the request, so the reset follows within one maximum frame (12.4 µs).
The retimers in dp run on during the wait, so a queue head whose window closes
before the reset is dropped late (``late_queue``), and only the copies still
queued at the reset are flushed (``tx_flushed``). The copies already in a port
FIFO are discarded while tx is in reset and are not counted. A copy that the
read engine finishes into the port FIFO after the reset is discarded by the MAC
while the time is invalid and counted in ``tx_time_step``.
A PLL A unlock resets tx at once and cuts any frame on the RU wires, which the RUs
discard by its FCS. In the device a ctl reset comes only with a tx reset, and the
testbench applies it alone.

Register accesses around a reset have the outcomes given below. The bridge sees a
domain's reset end at most 3 ctl cycles after it ends in that domain. Domain codes
are 1 for du_rx, 2 for dp and 3 for tx.

========================================================= ================================================
Access                                                    Outcome
========================================================= ================================================
read of a register of a domain in reset                   0xDEAD_0000 plus the domain code
write to a register of a domain in reset                  dropped and counted in DROPPED
read or write in the first ctl cycle after the bridge     carried out, the write is applied and the read
sees the reset end                                        returns the current value
read whose answer has not returned when the SPI data      0xDEAD_0000 plus the domain code
phase begins
configuration register, whatever the far domain's state   accepted, in place in the far domain when its reset ends
SPI transfer whose CS_N fell during a ctl reset           ignored until CS_N rises, MISO stays released
SPI transfer whose CS_N falls in the first ctl cycle      carried out
after a ctl reset
========================================================= ================================================

11 DU loss
==========

The du_rx domain drives an activity toggle that changes every 64 RXC cycles
(512 ns at 125 MHz). Its divider runs freely and is not cleared by the du_rx
reset, because that reset is held until the toggle shows the clock's return. The
clock monitor in ctl declares the DU clock lost when the toggle has not changed
for 100 ctl cycles (2 µs). Any RXC below 32 MHz therefore counts as lost, which
covers PHYs that stop RXC or drop it to 25 MHz or 2.5 MHz when the link goes down.
The loss is detected within 2.6 µs.

On a loss, the DU-loss sequence runs as given in the following table.

==== ============================================================================== =================
Step Action                                                                         Done within
==== ============================================================================== =================
1    du_rx reset asserted, DU_CLOCK and INGRESS_OPEN cleared in STATUS, DU_LOSS     at detection
     raised in IRQ_STATUS
2    every MAC completes the frame on its wire (filler and an inverted FCS if its   12.4 µs
     data stop), starts nothing more and discards its FIFO (``tx_flushed``)
3    read engines idle, queues flushed (``tx_flushed``), release FIFOs, frame       30 µs
     table and ring cleared, last accepted sequence IDs cleared, STORE_EMPTY set
4    DU clock present for 100 µs with no 2 µs gap, du_rx reset released, FIFOs      101 µs after the
     flushed                                                                        clock returns
5    ingress opens at the next frame start                                          103 µs after the
                                                                                    clock returns
==== ============================================================================== =================

A MAC tells the copies of step 2 by their epoch. dp counts the DU-loss
sequences that have ended in a four-bit Gray epoch, which the read engine writes
into each copy's header and which reaches every port beside the sequence's flag.
The flag drops every copy that reaches its start decision from the start of the
sequence until five dp cycles after its end, and from then on a MAC drops every
copy of an earlier epoch. A copy met by a short sequence (about 0.15 µs for a soft
du_rx reset) is therefore still discarded when the MAC reaches it behind the frame
on its wire. Sequences start at least 2 µs apart (the loss detection, or a CONTROL
write of 56 SCLK cycles, 4.5 µs at 12.5 MHz), and the MAC reaches a copy within
16.6 µs of the start (below), so a copy meets at most nine sequences and the epoch
never wraps under it.

A copy that the sequence meets while it is handed to its read engine is counted
once. The queue counts a whole copy whose head, or a piece whose shape, the
engine has not taken. The engine counts such an entry that it takes and drops
while it drains, and the MAC counts every copy that has reached the port FIFO.

Step 3 ends once the read engines and the port queues are done. The store is
cleared without a release, so the DU-loss flush of a queue walks no entry. The
walker finishes the copy it holds, then the class lists are dropped whole and
their copies are counted in ``tx_flushed`` at one per dp cycle, in every port at
once. The queue's worst case is a full pool of 1,024 entries with the longest
piece in the walker, as derived in the following table.

==================================== ======================================================= ==============
Figure                               Derivation                                              Value
==================================== ======================================================= ==============
Copy held by the walker              head, shape and 127 extents (the shape word's largest   397 cycles
                                     count) at 3 cycles an entry, and 10 cycles to take,
                                     end and refill
Rest of the pool                     1,024 - 129 copies at one per cycle                     895 cycles
Commands resolved meanwhile          16 in the command FIFO, 7 in the filter and the         24 cycles
                                     builder's closing one, one cycle each
Request, count and result registers                                                          3 cycles
Queue flush                          1,319 cycles at 90 MHz                                  14.7 µs
==================================== ======================================================= ==============

A full pool of whole copies flushes in 1,024 cycles (11.4 µs). A read engine
waits for room in its port FIFO at most until step 2 has emptied it and then
reads its copy within 6.9 µs (section 6.3). The MAC reaches the copies behind the
frame on its wire only after that frame's last word (12.24 µs for 1,518 bytes),
and then discards about one word a tx cycle, so a full FIFO of 512 words behind
it is empty about 16.6 µs after the detection. Step 2 therefore misses its 12.4 µs
in that case, and the read engine is done within 23.5 µs. The crossings of the
loss into dp and of STORE_EMPTY into ctl, the DU-loss control and the store clear
add less than 0.3 µs, so STORE_EMPTY is set within 23.8 µs of the detection.

Step 4 cannot end before step 3, because the clock must be present for 100 µs. A
frame whose preamble starts 110 µs or more after the first RXC edge of the
returned clock is received normally. Against the requirement of 1 ms this leaves
890 µs. No host action is needed, and the time base, sequence IDs, counters and
configuration are not affected.

A frame is received only if RXC makes at least 10 more rising edges after the one
that carries its last FCS byte, which a clock that runs on for 80 ns after that
byte has arrived always makes. du_rx needs them to see RX_CTL fall, check the FCS,
write the frame's last data word and end record into the FIFOs to dp and count
the frame. A message or section record closed inside the frame reaches dp only if
RXC makes 7 more rising edges after the byte that closes it has passed the MAC's
four-byte FCS delay, that is, after the fourth byte behind it has arrived. A
U-plane section record needs 10, because its length is formed first. A clock that
stops sooner freezes this work, and the du_rx reset of step 1 clears
it when the clock returns, so the frame is lost as if the clock had stopped inside
it. It is not counted in ``rx_frames``, and the records that reached dp are
flushed in step 3 (``tx_flushed``). A copy of it already on a wire ends with
filler and an inverted FCS. The margin cannot be removed, because du_rx learns of
a frame's end only from RX_CTL falling, and the stages after that run on the DU's
clock. Only a frame that ends within 80 ns of the DU's link failing is lost
this way.

12 Requests on one resource
===========================

Where two requests meet on one resource, the outcome is given in the following
table. Where it says the order is free, either order may be seen and both are
correct.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests
     - Outcome
   * - filter entry (FILTER_A, FILTER_B)
     - SPI write while the builder reads the entry
     - Each message uses the old or the new entry as a whole, read once for the
       message. FILTER_A and FILTER_B of its index are read in consecutive dp
       cycles with no table write between them. A message whose application
       header is processed after the write has been committed in dp, at most 1 µs
       after the write ends, uses the new entry. The two words of an entry are
       committed separately, so a message processed between the two writes uses
       one new word and one old word. An entry is therefore changed atomically by
       clearing its enable bits in FILTER_A first (interface, section 6.1).
   * - REMAP entry
     - write while a MAC launches a copy
     - The copy carries the old or the new egress eAxC, and later copies the new
       one. The sequence counter of the index continues.
   * - REMAP entry
     - write between two pieces of one message
     - Each piece takes the entry at its own launch, so the pieces of one message
       may leave under two egress eAxCs (order free per piece).
   * - quasi-static configuration (EAXC_MATCH, windows, HORIZON, GUARD)
     - write while in use
     - The whole set changes in one cycle of the using domain, so a message is
       checked against one consistent set. A queued copy is timed against its
       port's windows as they stand when the retimer hands it over and when the
       MAC launches it, not as they stood at its enqueue.
   * - counter
     - read while it increments
     - The read returns the value before or after the increment, never a mix of
       the two, and no event is lost.
   * - counter
     - clear while it increments
     - Events in the cycle of the clear may be counted or not (order free). Every
       later event is counted.
   * - frame-table slot
     - two or more ports release it in one cycle
     - The releases are applied in one pass or in successive passes, in free
       order, and the slot is freed exactly once, after the last.
   * - frame-table slot
     - count-engine write and reclaimer read
     - The reclaimer discards its read and reads again, so it never frees on a
       stale count.
   * - frame-table port A
     - builder allocation and reclaimer read
     - The builder goes first and the reclaimer reads in the next free cycle.
   * - history entry
     - read while written
     - The read returns the whole old or the whole new entry, and its record
       number tells which.
   * - register of a domain
     - access in the first ctl cycle after the domain's reset ends
     - as section 10
   * - time of day
     - step while a copy is starting
     - A copy whose first preamble bit has left completes. Every other copy is
       dropped, queued copies in ``tx_flushed`` and copies in the port FIFO in
       ``tx_time_step``.
   * - TOD_NEXT_SEC
     - write in the cycle of an accepted PPS edge
     - The value is loaded at the next accepted edge.

13 Configuration rules
======================

The host must keep to the following rules. Outside them the behaviour is as
described, but copies may be dropped.

1. ``HORIZON + max(WIN_OPEN) <= 10,359`` units over every port and class (section
   6.2).
2. A selective configuration keeps the queue entries of the copies arriving at a
   port within any span of ``HORIZON + max(WIN_OPEN) + 25 µs`` at 1,024 or fewer,
   each piece at 2 + E entries and each split copy with 2 reserved entries
   (section 6.2).
3. WIN_OPEN is above WIN_CLOSE, and a window is wider than the wire time of its
   longest copy plus twice GUARD.
4. GUARD is at least 204 ns, which holds for a PPS jitter within 20 ns and a
   reference that changes by at most 0.05 ppm within 2 s (section 5.5).
5. A port's REMAP entries are distinct among the ingress indices that the port
   takes for one plane. Two indices mapped to one egress eAxC give the RU two
   interleaved sequence-ID runs.
6. The RU MACs accept a gap of 8 bytes and frames of up to 1,522 bytes, the RUs
   accept zero bytes after the eCPRI payload of a first piece (header layout,
   section 7), and the DU sends at no more than line rate with gaps of at least
   12 bytes.
7. TOD_NEXT_SEC is written after every tx reset, when TIME_NEED_SEC is set.
8. A port that must take every section of full-rate traffic uses a filter entry
   that passes by configuration (full sectionId and PRB ranges), because split
   copies need more than line rate (section 6.6).

14 Open deviations
==================

The same-bit latency of selective copies is open. The latency sweep
(``make latency-sweep``) finds its worst section 11.36 µs after it arrived, above
the 10 µs required, and latency_sweep_short finds 10.66 µs. The padding of a
first piece is counted from its own wait (section 3.4) and SPLIT_SPAN is 680
bytes. With the padding counted from the closing section and a span of 784 bytes,
frames whose worst section lay in a first piece reached 11.03 µs, and now every
such frame but one stays at 9.77 µs or less. The copies still above the
requirement are of the two kinds in the following table.

=========================================== ===================================== ========
Copy                                        Example in the sweep                  Worst
=========================================== ===================================== ========
Only piece of many extents, closed by a     1,278-byte U-plane frame, 46 extents, 11.36 µs
long last section                           the last 625 bytes
Later piece of many extents                 1,521-byte U-plane frame of 213       10.71 µs
                                            sections, 50 extents
=========================================== ===================================== ========

The first kind is held by the threshold of 8 + 5 x E words until it is complete,
and it cannot close before the record of its long last section. The second kind
starts with its trailer, which follows its last data word, and its read starts at
its closing record (section 6.7). A start condition derived from each piece's own
runs, with a read bound that is sound for the read engine's look-ahead, is needed
for both.
