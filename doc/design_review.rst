.. ===========================================================================
.. design_review.rst : faults found in the plan, fixes and tests
.. ===========================================================================

===========================
Design Review of the Plan
===========================

1 Method
========

The architecture plan was reviewed from the requirements and the plan alone,
before design work, by working concrete cases through it: rates, buffer depths,
clock crossings, resets, resources and pins. Only faults shown by a failing case
are listed. Severity is high when a copy can leave outside its window, carry wrong
bytes under a valid FCS, or when on-time traffic is lost in normal operation or
does not resume. It is medium when traffic is lost only under a stated limit or an
abnormal input, and low otherwise. Each row names the testbench stream or unit
test that covers it. Section numbers refer to the specification.

2 Findings of the plan review
=============================

The rows below are the faults found in the plan before design work.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - Minimum frames at 1.488 M/s, every port taking every section, copies held
       500 µs. At 2 to 3 entries per message the 1,024-entry queue was full after
       229 to 344 µs, and on-time copies had to be dropped or ingress stalled.
     - high
     - One 36-bit entry per whole copy, header values read back from the
       metadata word. Lifetime limit HORIZON + max(WIN_OPEN) + 25 µs at most
       688 µs. A full queue is a counted drop that releases the share (6.2).
     - min_flood_lifetime
   * - A2
     - A 1,522-byte U-plane frame in its window left 19.8 µs after it arrived
       under store-and-forward, against 10 µs.
     - high
     - Cut-through from the moment the copy's shape is fixed, readers behind the
       writer, ring never rewound, later errors end the copy with an inverted
       FCS. A whole copy now takes 1.38 µs (6.7).
     - latency_idle_1522, bad_fcs_cut_through, bad_frame_at_writer
   * - A3
     - With slot s of bank b given to requester (s + 3b) mod 12, requester 0 met
       the banks in the order 0, 3, 2, 1, so a read in address order got one word
       per 9 cycles (80 MB/s against 125 MB/s).
     - high
     - Requester (s - 3b) mod 12, which meets the banks in striping order and
       reads one word per 3 cycles (240 MB/s) (6.3).
     - sched_10_11, full_rate
   * - A4
     - A reference 20 ppm fast put the local time 18 µs ahead after 0.9 s, so
       copies left before their true windows and the next PPS stepped the time.
     - high
     - TRIM from the PPS interval, slew below 1 µs, a time base error bound of
       140 ns, and GUARD of at least 204 ns at both window edges (5.5).
     - timebase_ref_50ppm
   * - A5
     - A -1 s offset change moved every queued 20-bit window by 1.756 ms modulo
       2^20, so held copies left 1.756 ms late or 998 ms early.
     - high
     - Only the load after TOD_NEXT_SEC sets the time freely. A later error of
       1 µs or more steps it, makes it invalid and drops every copy not yet
       started (5.3).
     - time_step
   * - A6
     - DU at +100 ppm, reference at -100 ppm, 1,522-byte frames back to back. A
       copy is as long as its frame, so each port fell behind by 200 µs per
       second and dropped copies late once its window slack was used.
     - high
     - Gap shortened from 12 to 8 bytes while a port is behind, 2,594 ppm of
       headroom. The RU MACs must accept 8-byte gaps (6.6).
     - du_fast_ref_slow, du_slow
   * - A7
     - An early U-plane head (window at 300 µs) and, 5 µs later, a message
       already in its window. The retimer looked only at the head, so the second
       copy waited and was dropped late. C-plane uplink and downlink messages,
       with different windows, interleave.
     - high
     - One list per timing class in a common pool. The retimer serves the open
       head that opened first and stages no copy before its window. A message
       opening before its class predecessor is counted (4.1, 4.2).
     - interleaved_classes
   * - A8
     - A dp reset while port 4 was 40 words into a copy. Stopping truncated the
       frame, and reading on used a Gray write pointer that the reset cleared
       while tx sampled it, so a torn value (467 for 300) sent stale RAM under a
       valid FCS.
     - high
     - A started frame runs to its announced length, with filler and an
       inverted FCS if its data stop. Crossing pointers are cleared only by a
       flush handshake of both sides (10).
     - reset_dp_midtraffic, reset_du_midtraffic, reset_tx_midtraffic,
       reset_ctl_midtraffic
   * - A9
     - 136 counters of 32 bits in flip-flops and carry chains, with their read
       multiplexer, came to about 6,300 LUT4 against 3,600 for the unit.
     - medium
     - Read-modify-write counter RAMs, one EBR per counting domain (8).
     - counters compared in every top-level stream, ctl out-of-context run
   * - A10
     - The requirements place the DU PHY at the bottom edge. The only bottom
       bank, bank 8, has 13 balls, all configuration pins, none clock-capable,
       and its VCCIO supplies the configuration port, while the DU PHY needs
       10 pins with RXC on a primary clock input.
     - low
     - Not met. The DU PHY is on the lower balls of bank 3 at the right edge,
       beside RU 9, with RXC on PCLKT3_0 (pin and bank plan, section 2).
     - make pins

3 Further cases on the plan
===========================

The six cases below were raised later against the same plan. Each was checked
and each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A 1,500-byte U-plane frame with one flipped IQ bit, 200 µs before its
       window, queued at every port at its header. Its bad FCS is known 12 µs
       later, but neither the slot nor the metadata word carried it, so every
       port later sent it with a new, valid FCS. A truncated frame's announced
       length also ran into the next frame.
     - high
     - The writer merges the final status into the metadata word, and the read
       engine re-reads it. A copy of a bad frame that has not started is dropped
       without a sequence ID. Reads stop at the frame's received end (4.3, 4.7).
     - bad_fcs_queued, truncated_cut_through, bad_frame_at_writer
   * - B2
     - The PPS cable is pulled during traffic. The time stays valid on its last
       TRIM, and a 1 ppm wander puts it 60 µs off after a minute, with copies
       outside their windows and no counter showing it.
     - high
     - No accepted edge for 1.001 s makes the time invalid, with PPS_LOST and an
       interrupt. The holdover drift is inside the 140 ns bound (5.3, 5.5).
     - pps_loss
   * - B3
     - Idle port, window open, U-plane message with section A (45 PRBs of 28
       bytes, header at byte 26) and B (7 PRBs, header at byte 1,290), the port
       taking only A. The plan's own figure is 1,290 x 8 ns + 1.1 µs = 11.4 µs.
       With a partial copy waiting for its frame's status it is 12.5 µs.
     - high
     - Closed. A selective copy is sent as pieces, and the first piece is padded
       past its frame's status, so it starts on its threshold while the frame
       still arrives (3.4, 6.7). The general latency sweep is still open (S1).
     - selective_long_message in make tb
   * - B4
     - A C-plane message of 180 sections of 8 bytes from byte 30, a port taking
       every fifth. Each taken section needs 15 cycles (167 ns) to read and
       64 ns to send, 6.0 µs against 2.3 µs for the 36, so the FIFO ran dry and
       a good copy left with an inverted FCS.
     - high
     - The extent count goes in the header word and the start threshold is
       64 + 24 bytes per extent. With the look-ahead of the read engine the
       worst shortfall is 9.7 bytes per extent, for 7-byte runs that crowd
       one bank (6.5).
     - scattered_sections in make tb, test_readtime
   * - B5
     - PLL A loses lock for a moment after hours of service. The first PPS makes
       the time valid with seconds from zero or a stale value, and a wrong second
       moves the frame number by at least 4 frames unless the error is a multiple
       of 64 s, so every message is dropped while the time reads valid.
     - high
     - After a tx reset TIME_NEED_SEC is set with an interrupt, and the time is
       loaded from TOD_NEXT_SEC at the next accepted edge (5.2).
     - tx_reset_need_sec
   * - B6
     - Sequence IDs 4 and 5 on one eAxC and plane, a bit error turning the 4
       into 5 in a frame that then fails its FCS. The builder had recorded 5, so
       the next, intact message was dropped as a duplicate at every port.
     - medium
     - The last accepted sequence ID is updated only when the frame ends good
       (2.4).
     - corrupt_seqid

4 Faults found while writing the specification
==============================================

The rows below were found while the specification was written, by working cases
through the plan and the decisions taken on it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A U-plane message 16.5 ms late (frameId still the nearest) has a Delta of
       -257,812 units, which modulo 2^18 reads as about 277 µs early. It was
       queued and launched 16.8 ms after its true window with a valid FCS.
     - high
     - A message with a negative Delta is queued with its air time one unit
       before the local time, so every port drops it as late_queue (2.3).
     - late_beyond_wrap
   * - C2
     - A 64-byte frame queued before its window is read after it is complete, so
       its header word says final and no trailer follows. The MAC waited for
       88 bytes of a 60-byte copy, and the port stopped for good.
     - high
     - The start threshold is capped at the copy's length (4.4).
     - short_early_copy
   * - C3
     - A step made the time invalid for one tx cycle (8 ns), shorter than a dp
       cycle (11.1 ns). The synchronizer could miss it, and dp then launched
       copies queued before the step against the new time.
     - high
     - The time stays invalid for 2,048 tx cycles after a load or step, and T64
       changes by at most one per tx cycle while valid (5.3, 5.4).
     - time_step, time_dp_step
   * - C4
     - After a tx reset, with the reference 50 ppm off, the time was loaded and
       made valid at the first PPS with no measured interval. Its error reached
       50 µs before the next edge, and copies left up to 50 µs outside their
       windows.
     - high
     - The time becomes valid only at an edge that ends a measured interval of
       0.999 s to 1.001 s (5.2).
     - tx_reset_need_sec with the reference 50 ppm off, timebase_first_interval
   * - C5
     - A bounce on the PPS line 5 µs after a good edge was taken as an edge with
       a 5 µs error. The time stepped by 5 µs and was valid again at once, so
       copies left up to 5 µs outside their windows until the next edge.
     - medium
     - Edges earlier than 0.999 s after the last accepted edge are ignored (5.3).
     - pps_glitch, timebase_pps_glitch
   * - C6
     - The time had been valid for 10 s when a soft dp reset came. dp reloaded
       the snapshot latched 10 s earlier, but T64 (24 bits, 1.07 s) had wrapped
       nine times, so its frame position was 0.336 s off. Every later message
       failed the horizon, and traffic never resumed.
     - high
     - The snapshot is sent again at least every 524 µs and after every load or
       step, and dp uses only a snapshot received after its own reset (5.4).
     - reset_dp_midtraffic, time_dp_reset
   * - C7
     - A DU clock loss reset du_rx, and its copy of UPLANE_COMP (section header
       present, 9-bit block floating point) came back as zero. After the resume
       every U-plane section length was wrong and every U-plane message was
       malformed until the host wrote the register again.
     - high
     - Configuration copies in du_rx, dp and tx are cleared only at power-on and
       committed again after a reset of either side (10).
     - du_loss_midframe and reset_du_midtraffic with a non-default UPLANE_COMP,
       reset_dp_midtraffic, reset_tx_midtraffic
   * - C8
     - The DU clock stops, the monitor asserts the du_rx reset, and an activity
       toggle inside that reset stops changing. When the clock returns the
       monitor never sees it, and ingress never reopens.
     - high
     - The toggle's divider runs freely and has no reset (11).
     - du_loss_midframe
   * - C9
     - The DU PHY drops RXC to 2.5 MHz when its link goes down. A monitor that
       looks for any edge never declares a loss, so the ports keep launching
       queued copies and the DU-loss sequence never runs.
     - medium
     - The toggle changes every 64 RXC cycles and a loss is declared after 2 µs
       without a change, so any RXC below 32 MHz counts as lost (11).
     - du_loss_slow_clock
   * - C10
     - A release for slot 3 waits in port 1's release FIFO when the DU-loss
       sequence empties the frame table. After the resume slot 3 holds a new
       frame, the stale release lowers its count, and the frame is freed while
       another port still reads it.
     - high
     - The sequence makes the read engines idle, then clears the release FIFOs
       together with the frame table and the ring (7, rule 8).
     - du_loss_midframe, du_flush_release_in_flight, release_at_du_loss
   * - C11
     - C-plane messages of 180 sections of 8 bytes at line rate, a port taking
       every other section. Each copy costs 93 entries per 11.95 µs, so the queue
       is full after 131 µs, well inside the 688 µs lifetime limit.
     - medium
     - None in hardware. Whole copies, which the full-rate target concerns, cost
       one entry. A selective configuration must keep to the entry rule of 6.2,
       and excess copies are counted in q_full.
     - partial_flood_q_full
   * - C12
     - A U-plane message with udIqWidth 1, no compression and one PRB per section
       carries 213 sections of 7 bytes, 215 records, against a room check of
       190 records at frame start.
     - low
     - The room check reserves 215 records of the 512 in the record FIFO.
     - dense_sections
   * - C13
     - An SPI read of a du_rx counter just as the DU clock stops. The bridge gets
       no answer, the loss is declared only after 2 µs, and the data phase
       starts 16 SCLK periods after the address (1.28 µs at 12.5 MHz).
     - low
     - A read whose answer has not returned when its data phase begins returns
       0xDEAD_0000 plus the domain code (10).
     - read_far_clock_stopped
   * - C14
     - A soft tx reset in mid-traffic put TX_CTL low on every port at once, so
       up to ten frames were cut on the air.
     - medium
     - The soft reset waits until every MAC is between frames, at most 12.4 µs.
       A PLL A unlock still cuts frames, which the RUs discard by their FCS (10).
     - reset_tx_midtraffic

5 Faults found in verification
==============================

The rows below were found by the unit and top-level testbenches and by comparing
the RTL with the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Four partial copies of about 90 extents each are held in the queues, and
       minimum-size copies are queued behind them in the same window. Every
       extent waits up to 12 dp cycles for its bank's slot, so each held copy
       takes about 18 µs to read, the port's read engine is busy that long, and
       six on-time copies per port leave after their window closes.
     - medium
     - The read engine queues the next words of the current and the following
       extents by bank, issues the oldest word of the bank offered at each of
       its slots and restores address order in a reorder buffer of 16 words,
       so each held copy is read in 6.6 µs (4.3, 6.3). The reference model
       times every read cycle by cycle, at every schedule phase it cannot
       know.
     - min_flood_lifetime in make fullrate, test_readtime
   * - D2
     - The store writer rewrote a frame's metadata word with its final status
       in the same cycle as a read engine's first read of that word, and the
       read returned the old word.
     - high
     - First metadata reads are held off while the final status is written.
     - store unit test
   * - D3
     - The fix of C12 is not in the RTL: the receive unit reserves 190 records,
       not 215, so a frame with more than 186 sections is counted malformed.
     - low
     - Fixed. The parser takes 213 sections, the most 7-byte sections in a
       frame, and the room check asks for 217 records (the frame's 215 and two
       of the previous frame not yet in the free count).
     - dense_sections, rx unit test
   * - D4
     - The fix of C14 is not in the RTL: a soft tx reset cuts the frame on every
       wire at once.
     - medium
     - Fixed. The request holds every MAC's launch and drop decision, and the
       reset follows once all of them are idle.
     - reset_tx_midtraffic, tb_tx_reset
   * - D5
     - After a ctl reset the clock monitor holds du_rx in reset until the DU
       clock has been seen for 100 µs, as the interface document gives it, while
       the specification (section 10) takes the DU clock as present. The copy on
       the wire ends in filler and later copies are lost.
     - medium
     - Fixed. The clock monitor has no reset and keeps its verdict. Its toggle
       now changes every 64 RXC cycles as section 11 gives (it was 8, so 25 MHz
       counted as present), and STATUS.DU_CLOCK rises only when du_rx is
       released, so a clock just below 32 MHz raises DU_LOSS once.
     - reset_ctl_midtraffic, ctl unit test
   * - D6
     - The frame cut by a dp reset is counted in rx_closed by the RTL and as a
       U-plane message by the model; the specification counts rx_closed only for
       frames refused at their start.
     - low
     - Settled on the RTL's rule. A frame still arriving when ingress closes is
       counted in rx_closed alone, whatever its headers and its FCS (8). The
       model follows it and refuses a stream in which a dp reset falls within
       1 µs of a frame's end. Ingress reopens as soon as the reset ends and the
       FIFOs are flushed, and until a fresh snapshot arrives the builder drops
       messages as time invalid, which the dp row of section 10 now gives.
       reset_dp_midtraffic passes.
     - reset_dp_midtraffic, dp reset model tests
   * - D7
     - INGRESS_EN in CONTROL was held in dp but read by nothing, so a host that
       cleared it still received traffic.
     - high
     - Fixed. Ingress is open only when the store is open and INGRESS_EN is set.
     - ingress_toggle
   * - D8
     - The documents disagreed with the RTL on the header histories: one egress
       record per section header (the RTL writes one per copy), ingress fields the
       layout does not hold, and an egress length without the DU's padding.
     - low
     - Fixed in the documents, which follow the RTL.
     - register_port, egress_histories
   * - D9
     - While a soft tx reset waits for the MACs, the retimers still drop queued
       copies whose windows close (``late_queue``), where the model counts every
       queued copy in ``tx_flushed`` at the request.
     - low
     - Settled on the RTL's rule, now in section 10. A window that closes during
       the wait is a late drop, and what is left in the queues at the reset is
       flushed. The copies in a port FIFO are discarded while tx is in reset and
       are not counted. The model holds the MACs from the request to the end of
       the last copy on a wire and follows the same rule.
     - tx_reset_window_close
   * - D10
     - The quasi-static captures of the configuration mirror assume a source to
       capture delay below one destination period, which no constraint imposes.
     - medium
     - The routed delay of every crossing is checked against one period of the
       faster clock (tools/check_crossings.py, run by make pnr).
     - check_crossings.py on each routed run
   * - D11
     - The copies queued when the time steps or loses PPS are dropped, as
       required, but the RTL counts them in ``tx_flushed``, because the port
       queues flush while the time is invalid, where section 5.3 and the model
       count ``tx_time_step``.
     - low
     - Sections 4.2, 5.3, 8 and 12 and the model follow the RTL: the queues'
       copies are counted in ``tx_flushed`` and the copies the MAC discards
       from the port FIFO in ``tx_time_step``. The two counters are kept in
       different domains (dp and tx), so one rule per domain keeps each count
       exact.
     - time_step, pps_loss
   * - D12
     - The DU clock stops 48 ns after a frame's last FCS byte. du_rx loses the
       frame, because it needs RXC cycles after that byte to finish it, while
       the model counted every frame whose last byte arrived before the stop.
     - low
     - Stated in section 11, and the model follows it. A frame is received
       only if RXC makes 10 more edges after its last FCS byte, and a record
       closed within the frame needs 7 edges after its last byte clears the
       FCS delay, 10 for a U-plane section. The model loses a frame or record
       inside these margins and refuses a stream with a stop within one edge
       of them.
     - du_resume_gap, du_resume_gap_kept,
       test_frame_needs_ten_cycles_after_its_fcs

6 Review of the piece split and read look-ahead
===============================================

The plan that splits selective copies into pieces and reads ahead across extents
was reviewed in 16 cases, S1 to S16. S17 was found when the status path was
measured, and S18 by the directed tests of the split copies model.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - U-plane, 213 sections of 7 bytes, the port taking the even ones. The
       first piece closes at byte 782 with 55 extents, and its threshold of
       8 + 5 x E words holds it until it is complete. Section 0 leaves after
       10.4 µs, and no SPLIT_SPAN meets the first-piece and later-piece bounds.
     - high
     - Open (14). A lead from the read bound of 6.3 (12 x ceil(k / 4) cycles
       per extent) gives this piece 4.6 µs and makes the sweep worse. A bound
       from the words per bank was shown unsound against the read engine's
       cycle model, which found a layout 59 cycles slower. The first piece's
       padding now counts from its own wait in the MAC and SPLIT_SPAN is 680
       (3.4), which bring this layout to 10.66 µs and the sweep's first pieces
       of several pieces under 9.8 µs. The worst are now later pieces of many
       extents, which wait for their trailer after their own read, and one
       piece closed by a long last section.
     - latency_sweep_short, known failure at 10.7 µs; make latency-sweep,
       11.36 µs
   * - S2
     - A first piece closed within 80 bytes of its frame's start is longer
       than its ingress frame, up to 1,576 bytes with FCS, and a 64-byte frame
       can give a 92-byte piece.
     - high
     - Fixed in 3.4, rule 3. The MAC holds a first piece until its status
       padding, less its wait, and its data plus 24 bytes, less its wait after
       the start condition, fit in 1,518 bytes. The holds last at most 432 ns
       and 136 ns and leave the latency bounds of 6.7 as they were. A first
       piece can still be longer than a short ingress frame, which the header
       layout allows (S6).
     - longest_first_piece, test_piece_closed_at_the_frame_start_is_held,
       test_piece_of_most_of_its_frame_is_held,
       test_no_piece_passes_the_largest_frame, unit-txport,
       selective_long_message
   * - S3
     - The launch rule checked on the data length lets a padded piece run past
       its window.
     - high
     - Fixed in 4.5. The launch gate is loaded after the shape word, with the
       wire length.
     - none
   * - S4
     - A frame truncated after a split, a tx reset between pieces, or a last
       piece that finds no room while an earlier piece is in the read engine
       releases the share early or never.
     - high
     - Fixed. Once a piece of a split copy is queued, the share returns only
       through the last piece or a marker behind it (M14). A message that ends
       before its last section enqueues a marker from the reservation, and so
       does a copy that a tx flush or invalid time meets while it is built,
       with the marker enqueued during the flush. The queue releases a dropped
       last piece or marker only once the read engine is idle (M16). The
       split copies model stops on an early release with either fix taken
       out (planted variants 10 and 11).
     - split_bad_end, split_build_time_step, split_reading_time_step,
       unit-portpath, make model
   * - S5
     - A look-ahead read issued out of address order passes a check for
       inequality with the writer's pointer and reads stale words.
     - high
     - Fixed by the read engine, which queues a word only once the writer's
       word count of its frame has passed it, in address order (4.3).
     - unit-store, test_readtime
   * - S6
     - Zero padding after the eCPRI payload in a frame longer than 60 bytes is
       outside the message subset that the RU follows.
     - high
     - Stated. The header layout, sections 2 and 7, makes the padding of a
       first piece part of the subset, and rule 6 of section 13 asks the RUs
       to accept it. The RU takes a message's end from ecpriPayload, as it
       must for a padded 64-byte frame. The padding cannot be left out,
       because the piece must not reach its FCS before its frame's status.
     - make tb (the RU checker parses by ecpriPayload)
   * - S7
     - The buffer protocol's model check covers neither pieces nor markers.
     - high
     - Fixed. model/split_copies.m checks pieces, markers, the reservation and
       read-ahead; it found four faults of the plan's wording, fixed as rules
       M13 to M19 of section 7.
     - make model (Model Checking of the Buffer Protocol and Count Engine,
       section 8)
   * - S8
     - A port that takes every section through a selective entry splits
       1,518-byte frames and needs 3.0 % more than line rate.
     - high
     - Fixed in the documents. The split overhead is derived in 6.6, and rule 8
       of section 13 asks for an entry that passes by configuration.
     - none
   * - S9
     - An early copy, whose status is final at its read, is still padded past
       its frame.
     - medium
     - Fixed in 3.4, rule 4. The read engine writes the shape word of a first
       piece whose status is final at the read with a wire length of
       max(L, 60) and no first-piece flag, so the MAC sends it as a later
       piece.
     - test_early_first_piece_is_not_padded, test_queue_full_counts_entries,
       unit-store, scattered_sections, short_early_copy, partial_flood_q_full
   * - S10
     - A split C-plane message of 186 sections needs 99 queue entries, not 96.
     - medium
     - Fixed in the documents. Section 6.2 and rule 2 of section 13 count each
       piece, the reservation and 8.02 entries per µs (128 µs).
     - none
   * - S11
     - A time step drops a queued release marker without its release.
     - medium
     - Stated in 4.2. The model releases a marker dropped at a time step
       without a count.
     - split_marker_time_step, unit-portpath
   * - S12
     - Two launched pieces add 2 to tx_frames for one share.
     - medium
     - Section 8 balances the counters per piece and rule 5 of section 7 gives
       one release per share. The portpath bench counts late_queue and
       tx_flushed per queued piece and checks one release per share.
     - unit-portpath
   * - S13
     - A frame longer than its ecpriPayload gives a first piece too short for
       its status.
     - medium
     - Fixed in 2.1. du_rx ends such a frame, which is malformed, for the
       store and the builder at its first byte past the message or byte 60,
       where the end of a frame of that length would have been seen, and
       counts it at its real end. The status then reaches the MAC before the
       piece's FCS.
     - frame_past_message, unit-rx (frames with 1 to 200 bytes past the
       message), test_frame_past_its_message_is_ended_there
   * - S14
     - The latency is defined on every bit, and a later piece repeats header
       bytes.
     - low
     - Fixed in 6.7, which measures on each section's first byte, as the
       testbench does.
     - latency_sweep_short
   * - S15
     - A REMAP write between two pieces gives one message two egress eAxCs.
     - low
     - Fixed in section 12, order free per piece.
     - none
   * - S16
     - The reservation is made at the first split even when its piece is
       dropped.
     - low
     - Fixed by rule M15. The port queue reserves the 2 entries only once a
       keep_share piece is queued, and every keep_share piece must leave them
       free.
     - last_piece_room
   * - S17
     - The status path was set at 0.49 µs, while the writer's finish alone
       takes 200 ns after du_rx's frame end and the trailer reached the MAC
       0.47 to 0.55 µs after the last FCS byte. A piece still being read when
       its frame ends gets its trailer 14 dp cycles after its last data word,
       which leaves no time when the piece is not padded.
     - high
     - Fixed. The first piece is padded to max(L + 24, 60, F + 80 - o - w),
       from a status path of 0.63 µs, where w is its wait from its header at
       the MAC to its launch (3.4, 6.7).
     - test_first_piece_ends_past_its_data, test_padding_shrinks_by_the_wait,
       unit-txport, make tb
   * - S18
     - The time steps while a port's first piece waits in the read engine for
       its frame's end. The copy ends while the queues flush, so the port
       queue releases the share at once, and the piece then re-reads the
       metadata word of a freed slot (8 of the 10 ports).
     - low
     - Fixed with S4. The copy's end in the invalid time enqueues a marker
       behind the piece, and the queue releases the dropped marker after the
       engine has re-read the metadata word and gone idle. The portpath unit
       test holds a first piece in the engine while the marker or last piece
       is dropped late, at a time step and at a tx reset, and fails on any
       release before the engine is idle.
     - split_reading_time_step, unit-portpath

7 Coverage of the rows
======================

Each test named above is listed below with where it lives and its result at the
commit the README names. A test that is not written is part of the known issues.

============================================ ============================== =======================
Test                                         Where                          Result
============================================ ============================== =======================
full_rate                                    top-level, CI                  pass
interleaved_classes                          top-level, CI                  pass
latency_idle_1522                            top-level, CI                  pass
corrupt_seqid                                top-level, CI                  pass
du_fast_ref_slow                             top-level, CI                  pass
du_slow                                      top-level, CI                  pass
bad_fcs_queued                               top-level, CI                  pass
du_loss_midframe                             top-level, CI                  pass
reset_du_midtraffic                          top-level, CI                  pass
reset_dp_midtraffic                          top-level, CI                  pass
reset_tx_midtraffic                          top-level, CI                  pass
reset_ctl_midtraffic                         top-level, CI                  pass
min_flood_lifetime                           top-level, full size           pass
test_readtime                                reference model, pytest        pass
test_first_piece_ends_past_its_data          reference model, pytest        pass
test_padding_shrinks_by_the_wait             reference model, pytest        pass
unit-txport                                  unit, txport                   pass
unit-store                                   unit, store                    pass
unit-portpath                                unit, portpath                 pass
sched_10_11                                  unit, sched                    pass
timebase_ref_50ppm                           unit, timebase                 pass
time_step                                    unit, timebase (timebase_step) pass, short second
pps_loss                                     unit, timebase                 pass, short second
tx_reset_need_sec                            unit, timebase                 pass, short second
time_dp_reset, time_dp_step                  unit, timebase (time_dp)       pass
timebase_first_interval                      unit, timebase (timebase_trim) pass
bad_fcs_cut_through                          unit, store                    pass at unit level only
truncated_cut_through                        unit, store                    pass at unit level only
du_flush_release_in_flight                   unit, store                    pass at unit level only
selective_long_message                       top-level, CI                  pass
latency_sweep_short                          top-level, CI                  known failure (S1)
scattered_sections                           top-level, CI                  pass
short_early_copy                             top-level, CI                  pass
late_beyond_wrap                             top-level, CI                  pass
partial_flood_q_full                         top-level, CI                  pass
dense_sections                               top-level, CI                  pass
pps_glitch                                   top-level, CI                  pass
ingress_toggle                               top-level, CI                  pass
time_step                                    top-level, CI, short second    pass
pps_loss                                     top-level, CI, short second    pass
tx_reset_need_sec                            top-level, CI, short second    pass
bad_frame_at_writer                          top-level, CI                  pass
release_at_du_loss                           top-level, CI                  pass
timebase_pps_glitch                          top-level, CI, short second    pass
du_loss_slow_clock                           top-level, CI                  pass
read_far_clock_stopped                       top-level, CI                  pass
tx_reset_window_close                        top-level, CI                  pass
reclaim_against_release                      top-level, CI                  pass
merged_releases                              top-level, CI                  pass
split_bad_end                                top-level, CI                  pass
last_piece_room                              top-level, CI                  pass
split_marker_tx_flush                        top-level, CI                  pass
split_marker_time_step                       top-level, CI, short second    pass
split_build_time_step                        top-level, CI, short second    pass
split_reading_time_step                      top-level, CI, short second    pass
read_ahead_1522                              top-level, CI                  pass
first_piece_status                           top-level, CI                  pass
du_resume_gap                                top-level, CI                  pass
du_resume_gap_kept                           top-level, CI                  pass
longest_first_piece                          top-level, CI                  pass
frame_past_message                           top-level, CI                  pass
test_frame_needs_ten_cycles_after_its_fcs    reference model, pytest        pass
test_piece_closed_at_the_frame_start_is_held reference model, pytest        pass
test_piece_of_most_of_its_frame_is_held      reference model, pytest        pass
test_no_piece_passes_the_largest_frame       reference model, pytest        pass
test_early_first_piece_is_not_padded         reference model, pytest        pass
test_queue_full_counts_entries               reference model, pytest        pass
test_frame_past_its_message_is_ended_there   reference model, pytest        pass
unit-rx                                      unit, rx                       pass
============================================ ============================== =======================

The directed tests of the protocol models (specification, section 7) map onto
top-level cases as follows. Tests 1, 3, 5 and 6 are release_at_du_loss,
bad_frame_at_writer, merged_releases and tx_reset_window_close. Test 4 is
reclaim_against_release, which spreads one port's release over the
reclaimer's reads rather than placing it cycle by cycle. Test 2 cannot be
built at the pins, because the ring holds 1.036 ms of line rate and a frame
stays at most 703 µs (section 6.1), so it stays a unit test of the store.

Tests 7 to 12 of the split copies model are split_bad_end, last_piece_room,
split_marker_tx_flush with split_marker_time_step, read_ahead_1522,
first_piece_status and split_reading_time_step. split_build_time_step and
split_reading_time_step add a time step between a first piece and the end of
its copy, with the piece held for its window or in the read engine. The other
runs of test 12 (a last piece, a late drop and a tx reset) are in the portpath
unit test, which holds the piece in its model of the read engine and sees each
release directly. When a port posts a release, and in which
order it hands over its entries, cannot be seen at the pins. The testbench
therefore reads the count engine's tally of releases above a slot's count, and
it checks every store read against the ring's words in use, from the
reclaimer's tail to the writer's pointer. A share released twice shows in the tally,
and a release posted before a piece is read fails once the slot has been freed.
The reads of read_ahead_1522 must come within one word of the writer at least
200 times, so that the bound of rule M18 is met at its edge.

8 Review of the size reductions
===============================

The changes that shrink the store, the transmit ports and the register side
were reviewed before they were built, on plans that gave the access sequence
cycle by cycle. The review worked concrete cases through each plan and the RTL,
and modelled the store's return path and the transmit port's sequence ID sweep
in scratch copies run on the unit benches. The rows are listed below. RS
rows are the store, RT rows the transmit port and RC rows the register side.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 33 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RS1
     - With one request enable per engine, routed to a bank by the slot, an
       engine that requests a row of a bank other than the one offered raises
       no grant error, so the schedule's grant check cannot fail.
     - low
     - Fixed. In simulation each engine carries the bank it means beside the
       request, and the schedule counts a bank other than the slot's. A
       planted engine that takes the next bank's queue gives 3,754 errors.
     - unit-sched
   * - RS2
     - None found for the removal of the per-engine load register. Cases
       worked: data and metadata returns with and without a flush at stages 5
       and 6, a full reorder buffer, a marker copy, a re-read with abandon,
       a dp reset, 10 and 11 requesters.
     - none
     - Every decision stays at stage 6, and the early write lands only on a
       live tag that has not retired.
     - unit-sched, unit-store, full_rate
   * - RT1
     - A sequence ID sweep after a tx reset that clears only the C-plane
       blocks, or stops after 2 or 8 addresses, passes the transmit port
       bench, which checks only C-plane index 1 after the reset.
     - low
     - Fixed. The tx reset test also checks U-plane indices 20 and 21 and
       index 15 of both planes. A sweep stopped after 8 addresses and one
       that writes one bank both fail it.
     - unit-txport (tx reset)
   * - RT2
     - The MAC's head words in 18 LUT RAM cells pack to 108 logic cells a
       port, which gives back about 12 logic cells a port, not 120.
     - low
     - Counted in packed cells. Kept for its 263 flip-flops a port, since
       fh_txport stays above 166 MHz out of context.
     - make pack, make ooc
   * - RT3
     - None found for the sweep itself. Cases worked: release and first
       access, a launch in the first reset cycle, a one-cycle reset, a dp
       reset alone, a DU loss, the first launch after the FIFO handshake.
     - none
     - The MAC takes no header until the sweep has written every entry. The
       first word reaches the MAC one cycle after the sweep ends in the unit
       bench, and an earlier word would only wait.
     - unit-txport, reset_tx_midtraffic
   * - RT4
     - None found for the head-word RAM. Cases worked: occupancy bound, a pop
       and its first use, a take and a pop together, two one-byte words, a
       flush after a pop, every reader of the word.
     - none
     - At most three words are live in four slots, and every read follows its
       write by two cycles.
     - unit-txport, full_rate
   * - RC1
     - A DA_LO write to port 3, held once with a field select and no port, is
       taken by all ten transmit ports, so nine send copies with port 3's
       address.
     - high
     - Fixed before it was built. Only the written port's transmit copy is
       committed. A planted commit of every port fails the ctl unit test.
     - unit-ctl
   * - RC2
     - A transmit configuration write whose commit falls in the first cycle of
       a ctl reset is lost, and a later write of another field no longer
       repairs it.
     - low
     - Fixed. A commit that meets a ctl reset is kept. The ctl unit test
       resets ctl one cycle after a transmit write.
     - unit-ctl
   * - RC3
     - A clear of an eAxC counter line while its waiting flush is issued, or
       while its coalescer moves to the waiting register, writes events from
       before the clear after it.
     - medium
     - Fixed. The move and the flush issued in the clear's first cycle carry
       a zero count for the cleared line. Planted variants of both fail the
       bank bench.
     - unit-ctl (bank bench, coalesced lines)
   * - RC4
     - Flushes of coalesced lines take drain slots, so at one index change in
       six cycles the drain round of 88 lines is 132 to 212 cycles, beyond a
       7-bit counter.
     - medium
     - Fixed. The drain span counts the flush slots and the counters keep 8
       bits, so an eAxC count is written within about 2.6 µs, inside the 3 µs
       of the interface document (section 6.1).
     - unit-ctl (bank bench, full-rate phase)
   * - RC5
     - Holding the dp configuration once and replaying it after a dp clock
       stop lets dp leave reset and run about 21 µs on the values from before
       the stop, and a replay word read before a wait can overwrite a host
       write made during it.
     - medium
     - Not built. The dp configuration stays held in ctl and in dp.
     - none
   * - RC6
     - None found for the egress history counts sampled in tx on request.
       Cases worked: count against records, sample against update, the
       number crossing, tx in reset, a clock stop, a ctl reset while waiting,
       the read latency.
     - none
     - The count is sampled in its own domain and held. Section 9 of the
       specification and the crossing table of the clock and reset plan
       state the new read.
     - unit-ctl, reset_tx_midtraffic
