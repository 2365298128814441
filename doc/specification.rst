Oronoco-QLE specification
=========================

Oronoco-QLE sits inline on a mirrored copy of one 400G port group's traffic.
It passes the 512-bit AXI4-Stream through unchanged in a fixed number of
cycles, finds the NVMe/TCP command and response capsules in it, and pairs each
response with its command in one of four tracking banks. Every matched pair
gives a latency, which leaves as a 96-bit record on its own valid/ready port
and is added to per-namespace statistics that a host reads over AHB-Lite.

The block is built in ASAP7 for 800 MHz as a hierarchy of three levels. What
is seen at the ports and in the registers is stated in the interface note, and
this note does not repeat it. Here we give the structure, the budgets and the
floorplan that the implementation must keep.

Data flow
---------

::

  s_axis_ --> ingress reg --> channel regs x3 --------------------> egress reg --> m_axis_
                  |
                  +--> frame parser, resync table --> walker, 4 lanes --> event FIFO (48)
                                                                              |
                                                          hash distributor, credits, evt_
                                                                              |
                                          u_bank0   u_bank1   u_bank2   u_bank3
                                                                              |
                                                               results, credits, res_
                                                                              |
  rec_ <---------- record FIFO (16) <---------- merge (arbiter, latency) <----+
                                                   | upd_
                                                u_stats <--> registers <--> crossing <--> ahb_

Levels, clocks and modes
------------------------

=============  =========  ==================  ======================  ======  ===========  ========
level          module     instances           macros                  cells   utilization  layers
=============  =========  ==================  ======================  ======  ===========  ========
tracking bank  qle_bank   u_bank0 to u_bank3  4 x fakeram_256x64      19,000  52%          M1 to M5
statistics     qle_stats  u_stats             6 x fakeregfile_128x64  18,000  50%          M1 to M6
top            qle_top                        none of its own         15,000  by outline   M1 to M7
=============  =========  ==================  ======================  ======  ===========  ========

The cell counts are estimates until trial synthesis. They give 52,000 unique
cells and 4 x 19,000 + 18,000 + 15,000 = 109,000 placed, with 22 macros. The
number of ways per bank (parameter WAYS, 4, allowed 3 to 5) moves the bank's
size most. Capacity follows at 256 entries per way and throughput does not
change.

==============  =======  =====  =====  ============================================
clock           period   setup  hold   domain
==============  =======  =====  =====  ============================================
``core_clk``    1.25 ns  35 ps  10 ps  everything but the AHB-Lite slave
``fabric_clk``  2.5 ns   75 ps  10 ps  AHB-Lite slave and its half of the crossing
==============  =======  =====  =====  ============================================

Setup and hold columns give the clock uncertainty. The two clocks are
asynchronous. Setup is timed at SS, 0.63 V and 100 C, and
hold at SS and FF, each with 5% OCV and extracted parasitics.

=======  ===========  ==========================================
mode     ``scan_en``  clocks
=======  ===========  ==========================================
func     0            ``core_clk`` 800 MHz, ``fabric_clk`` 400 MHz
shift    1            both at 10 ns (100 MHz)
=======  ===========  ==========================================

Every level is timed in both modes. SLVT cells make up at most 25% of the
cells of each level, and LVT is free. Our own script measures both shares.

Ports and edges
---------------

Each interface has a fixed prefix and a fixed edge. The time left inside the
block is the period less the external delay and the setup uncertainty, and
the port registers stand at the edge to use it.

==========  ======  ==============  =====================  =========================
prefix      edge    clock           external delay         left inside the block
==========  ======  ==============  =====================  =========================
s_axis\_    west    ``core_clk``    560 ps input           655 ps to the ingress register
m_axis\_    east    ``core_clk``    560 ps output          655 ps from the egress register
rec\_       east    ``core_clk``    680 ps in and out      535 ps
ahb\_       north   ``fabric_clk``  1.25 ns in and out     1.175 ns
scan\_      south   both            3 ns, shift mode only  about 6.9 ns
==========  ======  ==============  =====================  =========================

The record exporter sits across the die, so ``rec_ready`` drives only the
record FIFO's read side, a few levels of logic. ``m_axis_`` has no ready,
because the downstream stage schedules on the fixed pass-through latency.

Pipeline and cycle budgets
--------------------------

Stream pass-through
~~~~~~~~~~~~~~~~~~~

The stream (``tdata``, ``tkeep``, ``tlast``, ``tuser`` and ``tvalid``, 588
bits) goes through exactly five registers and is counted as five cycles, two
under the limit of seven.

==============  ===========================================  =============
register        place                                        loads at edge
==============  ===========================================  =============
ingress         west edge                                    t
channel 1 to 3  one in each of three channels                t+1 to t+3
egress          above the west end of ``u_stats``            t+4
==============  ===========================================  =============

The three channels are chosen so that no span between registers crosses more
than two partitions. The interface note gives the edge at which the
downstream stage samples the beat. The bandwidth is 512 bits x 800 MHz =
409.6 Gb/s, which covers the 400G port group.

Completion to record
~~~~~~~~~~~~~~~~~~~~

The interface note defines the count, from the edge that accepts the beat
holding byte 23 of a CapsuleResp (edge t) to the edge after which
``rec_valid`` is high. Every register on the way is counted, and so is the
wait for a bank slot that is already under way.

=============  ==============================================================
edge           step
=============  ==============================================================
t              ingress register takes the beat, the stamp counter value is the event stamp
t+1 to t+5     parser stages 1 to 3, lane and event registers
t+6            event written into the event FIFO
t+7            distributor drives the event on the bank's ``evt_`` port
t+8            write edge of a slot already under way, for which the event waits
t+9            read edge of the event's slot
t+10           write edge, bank result register loaded, ``res_`` valid
t+11           result in the merge's input queue for that bank
t+12           arbiter takes it and the latency is formed
t+13           record in the record FIFO, ``rec_valid`` high from this edge
=============  ==============================================================

That is 13 cycles against the limit of 16, with 3 cycles of margin. A busy
bank, a multiple match, a host operation in the statistics pipeline or a full
record FIFO each add cycles, and these count as contention.

Throughput
~~~~~~~~~~

The sustained rate is one capsule event per cycle with uniform keys. The
walker takes up to three headers per beat, and the distributor, the merge and
the statistics partition each take one per cycle. A bank serves one event per
two-cycle slot. At one event per cycle spread over four banks it gets 0.25
events per cycle, so it is busy in about half of its slots and leaves the
other half to the scrubber.

Parser
------

Frames
~~~~~~

The frame formats and the fields taken from them are those of the interface
note (section Frames). The PDU layouts are those of the NVM Express TCP
Transport Specification (PDU definitions), and the status halfword is taken
from the completion queue entry of the NVM Express Base Specification.

Ethernet II with an optional 802.1Q tag takes 14 or 18 bytes, IPv4 20 to 60
(IHL 5 to 15) or IPv6 40, and TCP 20 to 60 (data offset 5 to 15). The TCP
payload therefore starts at byte 54 to 138, in beat 0, 1 or 2. The walker sees
each beat in a 128-byte window of that beat and the one before, so it starts a
segment in beat 1, or in beat 2 when the payload starts after byte 120. The
frame decode and the resync lookup run two stages ahead of the walker, so the
walker knows where to start when the first payload beat reaches it, and it
takes the next frame's first beat in the cycle after the previous frame's last
one.

Pipeline
~~~~~~~~

The parser taps the ingress register and keeps its own copies of the beat in
stages 1 to 4. Each copy loads only with a valid beat, so the next stage always
holds the beat before, which gives every stage its two-beat window. For the
beat that the ingress register takes at edge t:

=====  ======================  ===================================================================
edge   register                work in the cycle that follows
=====  ======================  ===================================================================
t      ingress                 frame decode (beat position, network and TCP headers, walk limits)
t+1    stage 1                 resync lookup when this is the segment's first walked beat
t+2    stage 2                 segment decision, header and search records of the window
t+3    stage 3, records        walker follows the header chain
t+4    lane registers          extraction lanes read the event fields from the stage 4 window
t+5    event registers         events packed in wire order into the FIFO write slots
t+6    event FIFO              event at the FIFO head, seen by the distributor
=====  ======================  ===================================================================

The unit bench measures this as ``parser_latency_edges`` (6).

Resync table
~~~~~~~~~~~~

TCP segmentation does not follow PDU boundaries, so most segments of a busy
connection begin inside a PDU. The resync table holds 32 connections in flops.
A connection is the queue pair from ``s_axis_tuser`` and the direction. Every
segment that is walked to its end writes its connection's entry. A new
connection takes a free entry, or else the least recently written one. A lookup
or a retransmission does not refresh an entry.

=================  ====  ==============================================================
entry field        bits  content
=================  ====  ==============================================================
valid              1
rank               5     order of the last write, 31 for the next entry to be replaced
connection         11    queue pair and direction
expected sequence  32    sequence number of the next in-order payload byte
distance           24    bytes from the expected sequence number to the next PDU header
cut length         5     bytes received of a header cut by the last segment end, 0 to 23
header valid       1     passed validation, always set for a cut of eight bytes or more
response           1     the cut header is a CapsuleResp
capsule            1     the cut header is a CapsuleCmd or a CapsuleResp
slot               2     slot that holds the cut header's bytes
=================  ====  ==============================================================

For a header cut after eight bytes or more, the distance already points past
it to the next header, because its PLEN is known. The bytes of a cut header go
into one of four cut-header slots that all entries share:

* for a cut after fewer than eight bytes, the bytes received of the common
  header (at most seven),
* for a longer cut, the event bytes received so far (bytes 8 to 15 of a
  command, bytes 20 to 23 of a response).

==========  ====  ======================================================
slot field  bits  content
==========  ====  ======================================================
owned       1
owner       5     entry that the bytes belong to
capsule     1     the header is a CapsuleCmd or a CapsuleResp
rank        2     order of the last write, for replacement
bytes       64    saved bytes
==========  ====  ======================================================

An entry is 83 bits and a slot 73 bits, so the table holds about 2,950 flops.
A cut header keeps its connection's slot if it has one, or else takes a free
slot, or else the least recently written slot. The entry that loses its slot
keeps its cut header without the bytes, so that header gives no event. After a
cut of fewer than eight bytes that entry has no known header position, and its
next segment is searched. After a longer cut it keeps its distance, and the
walk goes on past the header. A slot is freed when its entry is written without
a cut header, removed or replaced. Every cut header takes a slot, whatever its
type.

The lookup is one 11-bit compare per entry, made once per segment from the
parsed headers. A segment end is held for one cycle and written into the
table at its end. A lookup in that cycle takes the held write directly,
together with any entry or slot that it replaces, so the segments of one
connection can follow each other back to back. The distance field is written
one cycle after the other fields, because the length of a PDU longer than the
window is added in that cycle, and a lookup in that cycle takes the pending
distance. The held commit carries its target entry one-hot, with its index and
rank, formed in the cycle before from the table and the held write, so every
entry updates its rank against a register. The index of the entry of rank 31
and its valid bit are kept in registers, so the replacement choice does not
wait for the rank compares.

The order in which a segment is handled (SYN, empty segment, in sequence,
retransmission, search) is the interface note's (section Walking and
resynchronisation). A retransmission is recognised by a negative signed 32-bit
difference to the expected sequence number. A SYN removes the connection's
entry, because a reconnected queue pair starts from a new initial sequence
number that may lie below the old expected one. Distances are 24 bits, so a
header whose PLEN is 2^24 or more fails validation.

Walker and search
~~~~~~~~~~~~~~~~~

The walker takes every header whose byte 23 lies in the current beat, which
is every header that starts at window position 41 to 104. It never waits for a
later beat, and the stamp of each event is that of the current beat. Because
the shortest PDU is 24 bytes, the byte-23 positions of successive headers are
at least 24 bytes apart, so at most three fall in one 64-byte beat.

* Header records. In stage 2 a 13-bit record is formed for every window
  position from 41 to 120: where the next header would start (the position
  plus PLEN[7:0]), whether PLEN is 256 or more, validity and capsule type.
  Positions 41 to 104 also record whether a header there is complete in the
  payload, lies past its end, or has its next header cut by the end.
* Pointer jumping. In stage 3 the walker follows that chain three times from
  the walk position, with the positions held one-hot, which finds all the
  headers of the beat in one cycle.
* Long PDUs. A header whose PLEN is 256 or more ends the chain. Its PLEN[23:8]
  is read in the extraction stage and added to the 24-bit pointer two beats
  later. The next header is at least four beats on, so no header is missed.
* Only bytes 0 to 23 of a PDU are read. A header that straddles two beats costs
  nothing extra.

A segment without a usable table entry, and the rest of a segment after a
header that fails validation, are searched for a strict header. The strict
header is defined in the interface note (section PDU headers). It is narrow
enough that data bytes seldom match, and it covers only the two capsule types
because only they produce events. Stage 2 has one strict-header detector at
each window position from 41 to 120. Strict headers are at least eight bytes
apart, so a block of eight positions holds at most one, and each block's
record also carries the first strict header of any later block. A hop that
lands on an invalid header therefore goes on from the next strict header in
the same cycle. A search that finds none in the beat goes on in the next beat.

A header cut by the end of a segment is saved with the connection's entry and
a slot. The next in-sequence segment completes it from its leading bytes, and
the event then takes the stamp of the beat that brings byte 23. A cut after
eight bytes or more is validated in its own segment and saved only when valid.
One that fails counts in ``HEADERS_INVALID`` and the rest of the segment is
searched from the byte after it, in the landing records, in the end records of
positions 105 to 120 and in the short-segment path alike, and a strict header
that the search finds there may be saved in its place. Stage 2 records for
this which end positions hold an invalid header whose eight bytes are in the
payload, and the first two strict headers from 106 to 120. A cut after fewer
than eight bytes is validated in the segment that brings its eighth byte, and
one that fails there is searched past from that segment's first byte. A saved
capsule header that a search or a SYN discards, or whose slot or entry is
taken, is lost and counted.

Extraction
~~~~~~~~~~

The walker's lane registers hold the headers of the beat in wire order: a saved
header that completes in the beat, then the hops, then a header cut by the
segment end. In the next cycle four lanes, each a byte shifter over the window
of the beat now in stage 4, read eight bytes from byte 8 of a command or from
byte 20 of a response. The header of lane *k* + 1 starts at window position
41 + 24 *k* or later, so each shifter covers only the window from there.

* Lanes 1 to 3 give events. Lane 4 only carries the bytes of a cut header to
  its slot.
* Lane 1 takes the event bytes that arrived before the segment from the
  slot of the header that it completes.
* A two-byte shifter reads PLEN[23:8] of a long PDU.

The event registers hold up to three events, which are packed in wire order
into the FIFO's write slots.

Event FIFO
~~~~~~~~~~

An event is 65 bits: kind (1), key (26), stamp (22) and one 16-bit field that
holds the namespace index and opcode of an insert or the status of a
completion. The FIFO takes up to three events per cycle and gives one per
cycle to the distributor.

The 48 entries stand in three banks of 16 rows. Events go to the banks in
turn, so the events of one cycle are written into different banks, and the
read side takes the banks in the same order. Each row loads through its own
clock gate, and the head is read by a one-hot AND-OR over the rows. When fewer
entries are free than events offered, the earlier events in wire order are
kept.

We size it for the densest frame, a 1,494-byte frame of 60 CapsuleResps (54
header bytes and 60 x 24 payload bytes). It arrives in 24 beats, in which 60
events enter and 24 leave, so 36 remain at its end. We round up to 48
entries. These 36 drain in the 36 cycles that follow, so a dense frame at most
every 60 cycles keeps one event per cycle without loss. A longer burst above
the sustained rate overflows the FIFO. An event that finds it full is dropped
and counted, and neither the walker nor the stream ever stalls. The FIFO's
3,120 storage flops make it the largest store in the parser.

Hash distributor
----------------

The key is {queue pair, CID}, 26 bits, and its 10-bit hash, given in the
interface note (section Hash and distribution), picks the bank from h[9:8] and
the set from h[7:0]. It is one level of three-input XOR, formed at the FIFO
read. Within a fixed queue pair and CID[15:10] it is a one-to-one map of
CID[9:0], which gives these properties for sequential CIDs on one queue pair:

* Any run of 1,024 consecutive CIDs puts exactly 256 events in each bank.
* A run that starts at a multiple of 1,024 visits every set of every bank
  once. Any other run of 1,024 visits no set more than twice.

The distributor holds 16 credits for each bank, one for each entry of the
bank's 16-entry event queue, and gets one back for each ``evt_credit`` pulse.
No ready signal crosses the die. An event whose bank has no credit waits at
the FIFO head, and the events behind it wait too. Only the read side of the
FIFO waits, and the walker goes on writing into it. The credit loop (event
out, queue slot freed, credit back) is about four cycles, well inside 16
credits.

Tracking bank
-------------

Entry and slot
~~~~~~~~~~~~~~

=======  =====  =========================
bits     width  field
=======  =====  =========================
63       1      valid
62:37    26     key {queue pair, CID}
36:15    22     issue stamp
14:8     7      namespace index
7:0      8      opcode
=======  =====  =========================

Four ways of 256 x 64 hold 1,024 entries per bank and 4,096 in the block. Each
operation takes a two-cycle slot:

* Read edge. The set address goes to all four macros, which are read at once.
* Read cycle. The tag compare, the age check and the way select settle before
  the next edge.
* Write edge. The per-way write enables, launched straight from the select,
  write the entry prepared before the read (the new entry for an insert, zero
  for an invalidation). The result register loads at the same edge.

Only the write enables depend on the compare. The next slot reads at the edge
after the write, so it always sees the previous slot's write, and no bypass
is needed.

Read-cycle budget
~~~~~~~~~~~~~~~~~

The read-cycle endpoints are the macros' write enables and the result
registers. Their budget at the slow corner, with the typical-only macro views
that we have today, is as follows.

=====================================================  ==========
item                                                   ps
=====================================================  ==========
clock period                                           1,250
setup uncertainty                                      -35
macro clock to output                                  -240
write-enable setup                                     -55
left for logic and wires                               920
planned, allowing for skew between macro clock pins    about 910
reserve kept for the ECO                               -120
for tag compare, age check, select and wires (base)    about 790
=====================================================  ==========

The ECO adds about two logic levels (about 85 ps) to this path in a routed,
frozen database, so the base revision must keep at least 120 ps of setup
slack on every read-cycle endpoint at the slow corner. Hold delay on these
paths goes on the early branches, ahead of the slot gating, never at the
macro pins, so that it does not eat into the reserve.

Age check
~~~~~~~~~

An entry is aged when (event stamp - entry stamp) modulo 2^22 is at least
``AGE_LIMIT``. Before the read the bank forms the threshold T = E - L modulo
2^22 from the event stamp E and the limit L, and notes whether T lies above E
(the subtraction wrapped). Where T is at most E, an entry stamp S is young when
T < S <= E. Where T lies above E, S is young when S > T or S <= E. The check
is two 22-bit compares against early values, in parallel with the tag
compare, with no subtraction in the read cycle.

Insert, completion and duplicates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insert and completion rules, and the counters they touch, are those of
the interface note (section Banks). In the base revision a key that is already
held takes another free way, and the old entry ages out. A completion that
finds more than one valid, unaged match takes the youngest. The read cycle
only detects the multiple match, and the choice takes one extra slot, in
which the bank reads the set again and compares the ages of the matches. The
ECO revision replaces the insert rule for duplicates (see the section ECO
designed in).

Scrubber
~~~~~~~~

The scrubber reads the next set and invalidates its aged ways. It takes every
slot that finds the event queue empty. A scrub slot that sees an event arrive
in its read cycle gives up its write and repeats that set later, so the event
waits at most one cycle. The bank forces a scrub slot, which keeps its write,
early enough that at most 31 slots pass between two scrub writes even with a
multiple match's extra slot and a yielded scrub among them. A slot is at most
two cycles, so a full sweep of 256 sets takes at most 256 x 2 x 32 = 16,384
cycles at any load.

The scrubber judges age against a reference stamp R. R is the stamp of the
event at the head of the bank's queue, or with the queue empty the stamp floor
that the distributor shows on ``evt_stamp`` between events, registered once in
the bank. No event that the bank has yet to apply carries a stamp below R, and
no stored entry carries one above it. The scrubber therefore invalidates only
entries that every such event would find aged, and a completion finds its
command exactly when the command is not aged at the completion's stamp. A
forced scrub slot, which finds events queued, takes R from the queue head.

The distributor loads ``evt_stamp`` in every cycle. With an event at the FIFO
head it shows that event's stamp, and with the FIFO empty the stamp counter
less six. Six is the parser's fixed depth from the edge that accepts a beat to
the cycle in which its events first stand at the FIFO head, so the floor
equals the stamp of an event that reaches the head in that cycle. The stamps
shown never decrease and never pass the stamp of an event still to come.

An entry is invalidated within 16,384 cycles after R passes its stamp plus
``AGE_LIMIT``. R trails the stamp counter by the time that the oldest event not
yet applied has waited since its stamp, in the parser, the FIFO and the bank's
queue. The 48 entries of the FIFO and the 16 of the queue bound that wait to
a few hundred cycles. ``AGE_LIMIT`` is
held to 2^21, so an entry is invalidated by the time its age reaches 2^21 +
2^14 plus that wait, far below the 2^22 at which the modulo age would wrap and
a stale entry would look young again.

Sweep, counters and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the bank writes zero to all four ways of each set, one set per
cycle (256 cycles), and only then raises ``stat_flags[0]``. Its five 32-bit
counters and ``stat_flags`` are read as the integration notes state. The
``stat_flags`` register is kept whole through synthesis, spare bits included,
so the bank's timing model has an arc on every bit and the top times every
path from it in the base revision.

Results leave on ``res_`` under four credits from the merge's 4-entry queue
for the bank. A bank produces at most one result per two-cycle slot, so four
credits cover a credit loop of up to eight cycles.

Merge and records
-----------------

The merge sits in the top beside ``u_stats``. A round-robin arbiter takes one
result per cycle from the four bank queues, forms the latency (complete stamp
minus issue stamp modulo 2^22, up to 2^22 x 1.25 ns = 5.2 ms) and sends
{namespace index, latency} on ``upd_``. When ``upd_ready`` is low for a host
operation, the merge holds for that cycle.

The same result becomes a 96-bit record, laid out in the interface note. Its
fields take 82 bits, which leaves 14 for the sequence number. A run of drops
that is a multiple of 2^14 records would hide in the sequence numbers alone,
so the first record after any drop carries the lost flag, and
``RECORDS_DROPPED`` has the exact count. Records wait for ``rec_ready`` in a
16-entry FIFO.

Statistics
----------

Record and macros
~~~~~~~~~~~~~~~~~

The 384-bit namespace record is laid out in the interface note. Macro *m* (0
to 5) holds bits 64 *m* + 63 to 64 *m* of every record, at the namespace index
as its address. Every update reads and writes all six macros.

Update pipeline
~~~~~~~~~~~~~~~

=======  ==========================================================================
cycle    step
=======  ==========================================================================
0        read address to all six macros
1        read data returns, forward select, new record computed (48-bit sum, minimum, maximum, bin)
2        write register drives the macros' write port
3        the record just written is held one more cycle in the held register
=======  ==========================================================================

The macro model returns the old word on a read of the address being written,
and the design never relies on it. An update two cycles behind another to the
same namespace is read at the very edge that writes the first, so the read
data is one update short. The forward covers each distance at which the macro
returns a record older than the newest update:

========  ==========================  ============================
distance  namespace compared with     record forwarded in cycle 1
========  ==========================  ============================
1         the record being computed   write register
2         the write register          held register
3 and up  not compared                the macro's read data
========  ==========================  ============================

The compares are made a cycle early from the pipeline registers, so cycle 1
holds only the select, which takes the newest match, and the arithmetic. This
forward path (select, 48-bit add and saturation into the write register) must
close in one cycle.

Host operations
~~~~~~~~~~~~~~~

A read, or read and clear, of one namespace enters the same pipeline in order
and takes one slot, for which ``upd_ready`` is low for one cycle. In cycle 1
its forwarded record loads the 384-bit snapshot register. A clear then writes
the cleared record, which the forward passes on to later updates. Updates that
entered before the operation are in the snapshot, and later ones count from
the cleared record. ``host_done`` follows the snapshot load, and the host reads
the snapshot in 32-bit words on ``snap_``.

After reset the partition writes the cleared record to all 128 namespaces (128
cycles) before ``stat_flags[0]`` rises.

Control and clock-domain crossing
---------------------------------

Handshake
~~~~~~~~~

All configuration, counters and snapshots live in the core domain. The
AHB-Lite slave turns each register access into one four-phase
request/acknowledge handshake through two-stage synchronizers, and inserts
wait states meanwhile.

#. The fabric side loads the request register (word address, write flag and
   write data) and raises the request.
#. The core side sees the synchronized request rise, copies the request
   fields, performs the access, loads the answer register (read data) and
   raises the acknowledge.
#. The fabric side sees the synchronized acknowledge, takes the answer, ends
   the AHB transfer and drops the request.
#. The core side sees the request low and drops the acknowledge. The fabric
   side raises no new request until it sees the acknowledge low.

A ``STATS_COMMAND`` write raises the acknowledge only after ``host_done``.
The fabric side keeps a synchronized copy of ``STATUS.READY`` and answers ERROR
while it is low, without a handshake. The ERROR response and ``hreadyout``
during reset follow the AMBA 3 AHB-Lite Protocol Specification (chapters Slave
Response Signaling and Clock and Reset).

Request and answer registers have no reset, and each changes only for a new
request or a new answer. Only the request and acknowledge flops are reset.
A reset of one domain therefore never corrupts a transfer that the other
domain has in its synchronizer. A request in flight may complete or be
abandoned, and it never completes with data from a cleared register.

Resets
~~~~~~

Each reset pin goes through the two-stage reset synchronizer of its domain,
which asserts at once and releases two edges after the pin. All logic below
resets synchronously. The partitions take the synchronized core reset on
``rst_n`` straight from the output flop of the core synchronizer. The minimum
reset lengths are those of the interface note (section Clocks and resets).
Both come to 20 ns (16 core cycles, 8 fabric cycles), and the longest need
that they cover is 10 ns:

================  =====================================================  ========================
reset             what must happen before it ends                        time
================  =====================================================  ========================
``core_rst_n``    synchronizer and one reset edge                        3 core cycles, 3.75 ns
``core_rst_n``    fabric side learns of it and sees the acknowledge low  4 fabric cycles, 10 ns
``fabric_rst_n``  synchronizer and one reset edge                        3 fabric cycles, 7.5 ns
``fabric_rst_n``  core side sees the request low for one cycle           4 core cycles, 5 ns
================  =====================================================  ========================

The sweeps are not part of the reset. They follow it and are covered by
``STATUS.READY``. After a core reset the core side acts only on a request that
it has seen rise after its reset ended, so a request left up by the fabric
side is never performed late.

What a reset of one domain alone does is stated in the interface note
(section Resets). In the crossing it works as follows:

* Core reset alone. ``STATUS.READY`` falls, and the fabric side sees it within
  three fabric cycles. A transfer still waiting for its acknowledge ends with
  ERROR. One whose acknowledge was already seen takes its data from the answer
  register, which the reset does not clear.
* Fabric reset alone. The request falls. The core side copied the request
  fields when the request rose, so an access that it has begun either
  completes with them or, if it has not yet answered, ends without an
  acknowledge.

No port accepts a transfer while the logic behind it is in reset:

=============  ===============================================  ==================================
port           core domain in reset                             fabric domain in reset
=============  ===============================================  ==================================
s_axis\_       ``tready`` low, and low through the sweeps       unaffected
m_axis\_       ``tvalid`` low                                   unaffected
rec\_          ``rec_valid`` low, ``rec_ready`` ignored         unaffected
ahb\_          ERROR to every access until READY is seen        ``hreadyout`` high, nothing taken
=============  ===============================================  ==================================

The top and the partitions reset at the same edge, so the credits and queues
on both sides of each partition port start from their reset state together.

Scan and clock gating
---------------------

Every flop is a scan flop except the four flops of the two reset
synchronizers, which need an asynchronous reset that no ASAP7 scan flop has.
The eight chains are listed in the interface note (section Scan). No chain
mixes the clocks. ASAP7 scan flops have only an inverted output, so a chain
inverts its data at each flop, and the scan shift test allows for it. Chain
lengths are fixed by scan insertion and recorded for each revision.

Wide register groups that load under an enable are clocked through the
project's clock-gate wrapper (the kit's ICG), with ``scan_en`` as its test
enable so that every flop shifts. These groups are the stream pipeline data,
the parser's beat copies, header records and event registers, each row of the
event FIFO, each resync entry and cut-header slot, the merge queues, the
record FIFO, the statistics write and held registers and the snapshot
register.

Macro models
------------

The platform's model of ``fakeram_256x64`` ORs a write into the old word, so
a sweep would leave power-up X in place and an invalidation would do nothing.
Its model of ``fakeregfile_128x64`` has single-port ports, unlike the LEF and
Liberty. Our own models in ``models/`` have the Liberty's pins, and every
sign-off configuration names them:

* ``fakeram_256x64``. A write overwrites the word, a read returns the old
  word, and the output holds while ``ce_in`` is low.
* ``fakeregfile_128x64``. One read port and one masked write port with plain
  overwrite. A read of the address written at the same edge returns the old
  word.

Floorplan
---------

Outline
~~~~~~~

The partitions stand in one row from west to east, ``u_bank0``, ``u_bank1``,
``u_bank2``, ``u_bank3`` and ``u_stats``, all R0, with plain channels of at
most 12 um between them. The die is about 3:1. Strips of top logic run around
the row:

* West strip: the ingress registers, the frame parser, the resync table and
  the walker.
* North strip: the distributor buses, the clock trunk and, above ``u_stats``,
  the AHB-Lite slave and the register block.
* East strip: the merge, the record FIFO and the egress registers.

In the layout the egress register stands above the west end of ``u_stats``
and not in the east strip, with the ``m_axis_`` pins on the east edge above
the partition. From the third channel to the east strip the stream's span
was 136 um, twice a bank's width, and each of its wires needed two
repeaters.

The outlines are fixed at RTL freeze from the required utilizations (52% for
the bank, 50% for the statistics partition) and the trial-synthesis areas.
At the freeze they are 63.648 x 125.296 um for ``qle_bank`` and 53.110 x
104.220 um for ``qle_stats``, and the die is 527.56 x 172.37 um, 90,936 um2.
The freeze record in ``runs/`` gives the figures. The top's
outline follows the parser. Its west strip is sized so that the parser and
the ingress register fill it at 40%, and the north strip is 45 um tall. The
placer inflates the parser's cells for routability by about 150%, and the
parser must not spread over the banks, where M6 is the only horizontal layer
and the stream needs half of it. The die is then about 528 x 172 um. This
outline does not yet hold the parser (review row S7).

Macro arrangement
~~~~~~~~~~~~~~~~~

A ``fakeram_256x64`` is 16.72 x 42.0 um with all its pins on M4 along its west
edge, the long one. The four macros stand in two columns of two, the west
column mirrored (MY), so that every pin faces a central channel that holds the
tag compare and way select. The macro block is 2 x 16.72 um wide plus the
channel and 84 um tall. The event queue, the scrubber and the counters sit
north of the macros, next to the bank's pins on its north edge. The macros
block M1 to M4, so the bank routes over them on M5 alone.

A ``fakeregfile_128x64`` is 8.36 x 33.6 um, with its pins likewise along the
west edge. The six macros stand in two columns of three facing a central
channel that holds the update datapath. The macro block is 2 x 8.36 um wide
plus the channel and 100.8 um tall. The partition's pins face the merge and
the AHB-Lite slave.

Stream and routing
~~~~~~~~~~~~~~~~~~

The stream runs west to east on M6 over the banks, which leave M6 to the top.
Its 588 wires at the M6 pitch of 64 nm take 37.6 um of the bank's height, and
its pipeline registers stand in the channels. Past ``u_stats``, which uses M6
itself, it runs in the top's own strip beside the partition. Each level
routes signals up to the layer in the levels table, and M8 and M9 carry power
only.

The stream stages in the channels and the egress register place their
registers in one bit order over a band of 102 um, with the ``m_axis_`` pins
in the same order, so that each span crosses its bank as straight M6 wires.
The ingress register stays beside the parser cells that it feeds. The
global router takes M6 for a transition layer and halves it over the banks,
to four wires in each 0.57 um routing cell, so our global-route step gives
M6 those tracks back over the partitions. Each span's inverter drives
three-fold.

Power grid
~~~~~~~~~~

The top's mesh is on M8 and M9, with M7 and M6 straps down to the bank's M5
straps and the statistics partition's M6 straps. Clusters of wide straps
cross the partitions' supply pins at their middles, M6 over the banks and M7
over ``u_stats``, because a partition's current enters the top's grid there.
A partition's drop adds to
the top's drop at its pins, so the static IR-drop limit of 3% per rail is
shared out as 2% for the top and 1% for each partition.

Each SRAM counts 1.5 mW, an estimate, which is 6 mW per bank, 9 mW for the
statistics partition and 33 mW for the 22 macros. In sign-off the grid is fed
at the bump pattern that the integration notes state, not at every strap.

ECO designed in
---------------

After netlist freeze we take one functional ECO in the tracking bank. In the
ECO revision, an insert whose key matches a valid, unaged way overwrites that
way instead of taking another. ``BANK_OVERFLOW`` counts it, which also sets
``OVERFLOW_SEEN``, and a new sticky flop sets ``stat_flags[2]`` until
``cfg_clear``. The change is 60 to 100 gates in the way select right after the
tag compare, beside the macros. Both revisions ship.

The base revision already holds what the ECO reuses:

* the ``stat_flags[2]`` output register, kept and timed through the top to
  ``BANK_FLAGS``, whose D input the new flop drives,
* the overflow counter and the ``cfg_clear`` input,
* free sites beside the way select in the macro channel,
* 120 ps of setup slack on the read-cycle endpoints.

The top and statistics databases stay frozen, as do the routed bank database
and its clock tree. The ECO is a script on the routed bank database, with the
RTL change as a patch in ``eco/``. It adds at most 150 instances and moves at
most 300, puts its flop on an existing clock leaf and scan chain, is proved
equivalent to the patched RTL and is signed off again in the bank and in the
top with all four placements. The new flop lengthens each bank's chain
(chains 0 to 3) by one, and the scan shift test uses the chain lengths of the
revision that it runs.
