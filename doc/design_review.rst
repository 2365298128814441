Oronoco-QLE design review
=========================

Before design work began, the plan was reviewed against the requirements by
reviewers who had no part in writing it and had only those two documents.
They worked concrete cases through the plan step by step, recomputed its
budgets at every boundary and corner, and reported only faults that they could
show with a failing case. Rows R1 to R10 come from that review. Rows S1 to S7
are cases found later on the fixed plan and reviewed the same way. The
specification carries every fix. The last column names the test or flow run
that must show each case handled.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 1,494-byte frame of 60 CapsuleResps starts eight headers in every
       three beats. A walker that takes one header per cycle fills an
       8-beat parse queue by cycle 13 and loses 27 responses, although the
       average is one event per cycle.
     - high
     - The pointer-jumping walker takes up to three headers per beat, and
       its extraction lanes form up to three events per cycle. The 48-entry
       event FIFO, drained at one event per cycle, is sized from this frame.
     - top bench run test=dense: 60-response frames at an average of one
       event per cycle (idle beats between frames) lose nothing, and a longer
       burst shows counted overflow
   * - R2
     - Forty 72-byte commands sent at once are cut at an MSS of 1,448 bytes.
       The second segment begins at byte 8 of command 20, the walk fails
       there, and commands 21 to 39 are never inserted, so their responses
       miss.
     - high
     - A 32-entry resync table keeps the expected sequence number and the
       distance to the next header for each connection and direction.
       Retransmissions are not walked.
     - top bench run test=random, parser bench
   * - R3
     - CID 7 of queue pair 3 is inserted at stamp 1,000 into way 0 and its
       response is lost. The CID is reused at stamp 50,000 and goes to way 1.
       The response at 50,400 takes way 0, the lowest match, and reports
       49,400 cycles instead of 400.
     - medium
     - A multiple match takes the youngest entry, chosen in one extra slot.
     - bank bench run test=duplicate, top bench run test=random
   * - R4
     - Two updates to one namespace two cycles apart. The second is read at
       the edge that writes the first, and a forward from the write register
       alone misses it. Updates to A, B, A repeated end with about half the
       true count of A.
     - high
     - Forward from the record being computed, the write register and the
       record written one cycle before, held one more cycle for this.
     - statistics bench runs test=forward and test=host
   * - R5
     - The platform model of ``fakeram_256x64`` ORs writes, so the sweep
       leaves power-up X in place and invalidations do nothing. The model of
       ``fakeregfile_128x64`` has single-port ports unlike its LEF and
       Liberty.
     - high
     - Own models with plain overwrite and the Liberty's pins, named in
       every sign-off configuration.
     - gate simulation of every bench run from random and all-ones starts,
       bank bench run test=reset, four-state reset simulation
   * - R6
     - A bank held at full load never finds its queue empty and never
       scrubs. After 2^22 cycles an orphaned entry looks 100 cycles old and
       matches a reused key. A limit near 2^22 leaves no scrub window at any
       load.
     - medium
     - One scrub slot in every 32 is guaranteed, so a sweep takes at most
       16,384 cycles. ``AGE_LIMIT`` is held to 2^21.
     - bank bench runs test=hotbank, test=wrap and test=aging
   * - R7
     - With ``rec_ready`` low for 65,600 cycles, 32,768 records are dropped
       and the next sequence number equals the expected one, so the consumer
       sees no gap.
     - medium
     - A 14-bit sequence number and a lost flag on the first record after
       any drop. ``RECORDS_DROPPED`` holds the exact count.
     - top bench run test=record_stall
   * - R8
     - A tied-low spare status bit has no arc in the bank's timing model.
       The top's capture register is unconstrained and its long path is
       never repaired, yet after the ECO it must close in a frozen top.
     - medium
     - ``stat_flags`` is registered at the bank edge with its spare bits
       kept. The ECO's sticky flop drives the D input of the
       ``stat_flags[2]`` register. The scan shift test knows the chain
       lengths of each revision.
     - top timing of the paths from every ``stat_flags`` pin, ECO sign-off
       of bank and top, scan shift run of each revision
   * - R9
     - Clock-to-output 240 ps, write-enable setup 55 ps and 35 ps of
       uncertainty leave about 910 ps in the bank read cycle. A
       subtract-then-compare age check, priority and wires use about 890 ps,
       and the ECO adds about 85 ps in a frozen database.
     - high
     - The threshold stamp is formed before the read, so the age check runs
       beside the tag compare. Read-cycle endpoints keep 120 ps of setup
       slack at SS in the base revision. Hold delay goes ahead of the slot
       gating.
     - placed and routed timing of the bank read-cycle endpoints at SS,
       runs/
   * - R10
     - An ingress register plus five more stages is six cycles, not the five
       stated, and the downstream stage schedules on the exact figure.
     - medium
     - Exactly five registers, counted as five cycles and stated once. The
       completion-to-record budget counts every register, including a bank
       slot already under way.
     - top bench run test=workload (``passthrough_cycles``,
       ``record_latency_cycles``)
   * - S1
     - With 64 queue pairs reading 4 KB blocks in 1,460-byte segments, the
       32-entry resync table misses on nearly every segment, and the first
       payload byte is seldom a header, so most responses are lost.
     - high
     - A segment without a usable entry is searched at every byte offset for
       a strict header.
     - top bench run test=random (more than 32 busy connections), parser
       bench
   * - S2
     - 365 responses of 24 bytes in 1,460-byte segments. Each header cut at
       a segment end is dropped, and the cut that leaves only 4 bytes also
       loses the next segment, so 65 responses are lost.
     - high
     - A cut header is kept with the connection's entry, its bytes in one of
       four slots that the entries share, and completed from the next
       in-sequence segment.
     - top bench run test=random, parser bench
   * - S3
     - A queue pair reconnects with an initial sequence number below the old
       expected one. Its segments read as retransmissions, and it is ignored
       for up to 2 GB of traffic.
     - medium
     - A SYN removes the connection's entry.
     - top bench run test=random, parser bench
   * - S4
     - A reset of one domain corrupts a transfer in the other domain's
       synchronizer. A core reset clears the answer after the fabric side
       has sampled the acknowledge, and the read ends OKAY with zero. A
       fabric reset clears the address while the core side acts on it.
     - high
     - Request and answer registers have no reset and change only for a new
       request or answer. A request in flight may complete or be abandoned,
       never with data from a cleared register.
     - top bench runs test=reset_core, test=reset_fabric, test=reset_both
   * - S5
     - A bank without credit stalls the walker, which the stream cannot
       allow, and the parse queue that was to absorb the stall is named but
       never sized.
     - medium
     - A missing credit stops only the read side of the event FIFO. The
       walker never stalls, and events that find the FIFO full are dropped
       and counted.
     - top bench run test=skew
   * - S6
     - Five or more busy connections whose segments each end in a cut
       capsule header share the four cut-header slots of S2. Each new cut
       header takes the least recently written slot, so a response is lost
       at nearly every segment boundary, as in S2. A cut data or R2T header
       also takes a slot although its entry alone would keep sync.
     - medium
     - None in this revision. The slots were cut from 32 to 4 for area, and
       every loss is counted in ``EVENTS_LOST``. The case is open.
     - top bench run test=random (eight connections with cut capsule
       headers at once, four lost and counted), parser bench run test=resync
   * - S7
     - The west strip is sized for the parser's synthesised area at 50%.
       Left free, the placer put part of the parser in the north strip, and
       every net between its two parts crossed the 45 um of strip above
       ``u_bank0``. The stream registers filled only the upper part of their
       band, so the stream's wires over the banks crowded there. Global
       routing overflowed by about 25,000.
     - high
     - The parser is fenced in the west strip for global placement, the
       register block and the distributor take a fence at the west end of the
       north strip sized by their cells, and each stream register has a
       narrow fence over the band's height. The egress register stands above
       the west end of ``u_stats``, so that no span of the stream needs
       repeaters. The band ends 20 um below the banks' north edges, which
       leaves the channel tops to the banks' pins and the merge's queues.
       At a placement density of 0.58, global routing ends at 13 of
       overflow and detailed routing leaves 8 violations in the parser.
       Global routing had still taken most stream wires round the banks,
       so the channel and egress registers now stand in one bit order over
       a band of 102 um, and M6 keeps all its tracks in global routing.
       With that band, global routing ends at 85 of overflow and detailed
       routing leaves 178 violations, 171 of them where the merge's queue
       for ``u_bank0`` fills the first channel's top. Run p20 kept the
       channel tops free of cells. Its global routing ended without
       overflow, but the queue stood just above the channel and detailed
       routing left 2,205 violations, 1,892 of them there, so the channel
       tops are open again. The global router had also halved M6 over the
       banks as a transition layer, which sent half the spans round the
       banks through the channel tops. With M6 restored, every span routes
       straight, and on p20's tree detailed routing leaves 330 violations,
       287 of them above the first channel (run p20b). With 20 rounds
       instead of 6, detailed routing of the same global route ends
       without a violation (run p20e), and sign-off finds none. On the
       RTL with the two mends, run p26 ends without one after round 16.
     - top global and detailed routing, runs/qle_top_pass6.rst to
       runs/qle_top_pass13.rst

Budgets recomputed and found to hold, as estimates until trial synthesis
because they rest on typical-only SRAM views and estimated cell counts: the
partition areas at 52% and 50%, the 3:1 die, the stream's 27% of M6 over a
bank, the west and east edge lengths, the statistics forward path, the
400 um result path, every port budget and the 2% plus 1% IR split.
