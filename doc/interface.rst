Oronoco-QLE interface
=====================

Oronoco-QLE sits on a mirrored copy of one 400G port group's traffic. It passes
the stream through unchanged, pairs every NVMe/TCP command capsule with its
response capsule, emits a 96-bit latency record for each matched completion and
keeps per-namespace latency statistics that a host reads over AHB-Lite. This
note states what is seen at the ports and in the registers, fully enough to
verify the block from it. Bit 0 is the least significant bit everywhere, and
multi-byte protocol fields are read in their wire order (network order for
Ethernet, IP and TCP, little endian for NVMe/TCP).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 800 MHz (1.25 ns). Clocks the stream, parsing, tracking, statistics and the core half of the register path.
   * - ``fabric_clk``
     - in
     - 400 MHz (2.5 ns), asynchronous to ``core_clk``. Clocks the AHB-Lite slave and its half of the crossing.
   * - ``core_rst_n``
     - in
     - Active-low reset of the core domain, asynchronous at the pin.
   * - ``fabric_rst_n``
     - in
     - Active-low reset of the fabric domain, asynchronous at the pin.

Each reset is brought into its domain by a two-stage synchronizer, and all
logic below it resets synchronously. Outputs take their reset values by the
second edge of their clock after the pin falls. The domain leaves reset at the
second edge after the pin rises, and "the first cycle after a reset" below
means the cycle that follows that edge. Until then the domain is in reset.

After a core reset the banks clear their tables in 256 cycles and the
statistics partition clears its namespace records in 128. ``s_axis_tready`` and
``STATUS.READY`` then rise together, at the 260th ``core_clk`` edge after
``core_rst_n`` rises. That count is two edges for the synchronizer, 256 for the
bank sweep and two for the registers that bring the sweep's end to the ready
flag. The fabric side sees ``READY`` rise within three ``fabric_clk`` cycles
and answers ERROR until then, so a transfer whose address phase is taken more
than three fabric cycles after ``s_axis_tready`` rises gets OKAY.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``fabric_clk`` cycles
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles and 16 ``core_clk`` cycles

The own domain needs 2 cycles for its synchronizer and 1 cycle of synchronous
reset. The other domain learns of the reset through a two-stage synchronizer
(3 of its cycles with sampling uncertainty) and must then see the request or
acknowledge of the register handshake low for at least one more of its cycles
before the reset ends. The figures above leave at least a factor of two over
that.

Ingress stream (west)
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``s_axis_tdata``
     - 512
     - Frame bytes. Byte *n* of a beat is ``tdata[8n+7:8n]``, and byte 0 of the first beat is the first byte of the Ethernet destination address.
   * - ``s_axis_tkeep``
     - 64
     - Byte valid. All ones on every beat but the last of a frame, and contiguous from byte 0 on the last.
   * - ``s_axis_tlast``
     - 1
     - Last beat of a frame.
   * - ``s_axis_tuser``
     - 10
     - Queue-pair index of the frame's TCP connection, constant within a frame.
   * - ``s_axis_tvalid``
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - Low while the core domain is in reset and while the tables are swept after it, high otherwise.

A beat is accepted at a rising edge of ``core_clk`` where ``tvalid`` and
``tready`` are both high. Frames carry no FCS.

Egress stream and records (east)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``
     - 512, 64, 1, 10
     - The accepted beat, unchanged.
   * - ``m_axis_tvalid``
     - 1
     - Beat valid. There is no ``m_axis_tready``.
   * - ``rec_data``
     - 96
     - Latency record, fields below.
   * - ``rec_valid``
     - 1
     - Record valid. Held with ``rec_data`` stable until accepted.
   * - ``rec_ready``
     - 1
     - Record accepted at an edge where ``rec_valid`` and ``rec_ready`` are high.

Pass-through latency is exactly five cycles. A beat accepted at edge *t* is
driven on ``m_axis_`` with ``m_axis_tvalid`` high from edge *t+4* until edge
*t+5*, where the downstream stage samples it. Every accepted beat leaves, in
order, and nothing else does. A core reset drops the beats in flight.

.. list-table:: Latency record ``rec_data``
   :header-rows: 1

   * - bits
     - field
   * - 21:0
     - latency in ``core_clk`` cycles, the response stamp minus the command stamp modulo 2^22
   * - 31:22
     - queue pair
   * - 47:32
     - command identifier (CID)
   * - 54:48
     - namespace index
   * - 62:55
     - opcode
   * - 78:63
     - status halfword of the response (CQE bytes 14 to 15)
   * - 80:79
     - tracking bank
   * - 81
     - lost: at least one record was dropped since the previous record that entered the record FIFO
   * - 95:82
     - record sequence number

Sequence numbers count every record formed, from 0 after a core reset,
modulo 2^14. When the 16-entry record FIFO holds 16 records at the edge where a new record
would enter, even if one leaves at that edge, the new record is dropped,
its sequence number is not reused, the drop counter counts it, and the next
record that enters the FIFO carries the lost flag. Records leave in the order
in which the merge formed them.

Completion to record: counted from the edge that accepts the ingress beat
holding byte 23 of a CapsuleResp to the edge after which ``rec_valid`` is high
with its record, at most 16 cycles when the block carries no other traffic.

AHB-Lite slave (north)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1
     - in
   * - ``ahb_haddr``
     - 12
     - in
   * - ``ahb_htrans``
     - 2
     - in
   * - ``ahb_hsize``
     - 3
     - in
   * - ``ahb_hwdata``
     - 32
     - in
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1
     - out
   * - ``ahb_hrdata``
     - 32
     - out

The slave takes a transfer in an address phase where ``hsel``, ``hready``
and ``htrans[1]`` are high. It serves 32-bit accesses (``hsize`` = 2) at
word-aligned addresses. Every other transfer size, and every access while the
core domain is in reset or sweeping its tables (``STATUS.READY`` low), gets
the two-cycle ERROR response and has no effect. Each access to a register
waits on one request/acknowledge handshake into the core domain, so an access
takes several wait states (``hreadyout`` low). Unmapped addresses read as zero
and ignore writes with an OKAY response. Writes to read-only registers are
ignored.

From the second ``fabric_clk`` edge after ``fabric_rst_n`` falls until it
rises, ``hreadyout`` is high and ``hresp`` low, and no transfer is taken.

Scan (south)
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - Shift enable, low in functional operation. It is also the test enable of every clock gate.
   * - ``scan_in``
     - 8
     - Chain inputs.
   * - ``scan_out``
     - 8
     - Chain outputs.

Chains 0 to 3 run through ``u_bank0`` to ``u_bank3``, chain 4 through
``u_stats``, chains 5 and 6 through the top's core-clock flops and chain 7
through its fabric-clock flops. No chain mixes the two clocks. ASAP7 scan flops
have only an inverted output, so a chain inverts its data at each flop.

Registers
---------

All registers are 32 bits wide. Fields not listed read as zero. "Counter" means
a 32-bit count that saturates at 2^32-1, cleared by a core reset and by a write
of 1 to ``CONTROL.CLEAR``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x514C4501
     - Block identifier.
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0 ``CLEAR``: writing 1 clears every counter and the bank flag ``OVERFLOW_SEEN``. Reads as 0.
   * - 0x008
     - ``NVME_PORT``
     - RW
     - 4420
     - Bits 15:0, the TCP port of the NVMe/TCP controller.
   * - 0x00C
     - ``AGE_LIMIT``
     - RW
     - 0x100000
     - Bits 21:0, the age in cycles at which a tracked command is given up. A write whose 32-bit value is above 0x200000 stores 0x200000.
   * - 0x010
     - ``HIST_SHIFT``
     - RW
     - 6
     - Bits 3:0, the histogram base B.
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``READY``: all tables swept since the last core reset.
   * - 0x020
     - ``SEGMENTS_WALKED``
     - counter
     -
     - NVMe/TCP segments walked, from the stored position or from a strict header that the search found.
   * - 0x024
     - ``SEGMENTS_SKIPPED``
     - counter
     -
     - NVMe/TCP segments with payload that were not walked: retransmissions, and segments in which the search found no header. A SYN segment counts in neither.
   * - 0x028
     - ``HEADERS_INVALID``
     - counter
     -
     - Headers that failed validation during a walk.
   * - 0x02C
     - ``EVENTS_LOST``
     - counter
     -
     - Capsule headers cut at a segment end whose saved bytes were discarded before the event was formed (section Walking and resynchronisation).
   * - 0x030
     - ``EVENTS_OVERFLOW``
     - counter
     -
     - Events dropped because the event FIFO was full.
   * - 0x034
     - ``EVENTS``
     - counter
     -
     - Events written into the event FIFO.
   * - 0x038
     - ``RECORDS_SENT``
     - counter
     -
     - Records accepted on ``rec_``.
   * - 0x03C
     - ``RECORDS_DROPPED``
     - counter
     -
     - Records dropped because the record FIFO was full.
   * - 0x100 + 0x20 *b*
     - ``BANK_INSERTS``
     - counter
     -
     - Commands written into bank *b* (0 to 3).
   * - 0x104 + 0x20 *b*
     - ``BANK_MATCHED``
     - counter
     -
     - Completions that found their command in bank *b*.
   * - 0x108 + 0x20 *b*
     - ``BANK_MISSES``
     - counter
     -
     - Completions that found no valid, unaged match.
   * - 0x10C + 0x20 *b*
     - ``BANK_OVERFLOW``
     - counter
     -
     - Commands dropped because their set had no free or aged way.
   * - 0x110 + 0x20 *b*
     - ``BANK_AGED``
     - counter
     -
     - Aged entries invalidated by the scrubber.
   * - 0x114 + 0x20 *b*
     - ``BANK_FLAGS``
     - RO
     - 0
     - The bank's ``stat_flags``: bit 0 ``SWEPT``, bit 1 ``OVERFLOW_SEEN`` (sticky, cleared by ``CONTROL.CLEAR``), bits 7:2 zero in the base revision.
   * - 0x200
     - ``STATS_COMMAND``
     - WO
     - 0
     - Bits 6:0 namespace index, bit 8 ``CLEAR``. A write reads the namespace's record into the snapshot, and clears the record too when bit 8 is set. The write completes on AHB only once the snapshot holds the record. Reads as 0.
   * - 0x240 + 4 *w*
     - ``SNAPSHOT`` *w*
     - RO
     - 0
     - Word *w* (0 to 11) of the last snapshot, bits 32 *w* + 31 to 32 *w* of the record below.

.. list-table:: Namespace record (384 bits)
   :header-rows: 1

   * - bits
     - field
     - after a clear
   * - 31:0
     - count of completions, saturating
     - 0
   * - 79:32
     - sum of latencies, saturating at 2^48-1
     - 0
   * - 101:80
     - minimum latency
     - 0x3FFFFF
   * - 123:102
     - maximum latency
     - 0
   * - 124
     - count saturated
     - 0
   * - 125
     - sum saturated
     - 0
   * - 126
     - a histogram bin saturated
     - 0
   * - 127
     - at least one completion since the clear
     - 0
   * - 128 + 16 *k* + 15 to 128 + 16 *k*
     - histogram bin *k* (0 to 15), saturating at 0xFFFF
     - 0

Histogram bins, with B = ``HIST_SHIFT``: bin 0 counts latencies below 2^B,
bin *k* for 1 to 14 counts latencies in [2^(B+k-1), 2^(B+k)), and bin 15
counts latencies of 2^(B+14) and above.

A saturated flag is set by the first update that its field cannot take in full.

Parsing
-------

Frames
~~~~~~

The parser reads Ethernet II with at most one 802.1Q tag (TPID 0x8100), then
IPv4 (EtherType 0x0800, IHL 5 to 15, protocol 6, MF clear and fragment offset
zero) or IPv6 (EtherType 0x86DD, next header 6), and a TCP data offset of 5 to
15. The TCP payload length is the IP total length less the IP and TCP headers
for IPv4, or the IPv6 payload length less the TCP header, or zero where that is
negative, so Ethernet padding is never read as payload. A frame whose
source or destination TCP port equals ``NVME_PORT`` is an NVMe/TCP segment.
Its connection is the pair (queue pair ``s_axis_tuser``, direction), where the
direction is 1 when the source port is ``NVME_PORT`` and 0 otherwise. Every other
frame only passes through. A frame that ends before byte 20 of its TCP header
only passes through. One that ends later, or before its stated payload, is
treated as ending at its last byte.

PDU headers
~~~~~~~~~~~

Every NVMe/TCP PDU starts with an 8-byte common header: type (byte 0), flags
(byte 1), HLEN (byte 2), PDO (byte 3) and PLEN (bytes 4 to 7, little endian).
The walker reads bytes 0 to 23 of each PDU and skips to the next PDU by PLEN.

.. list-table:: Header validation
   :header-rows: 1

   * - type
     - name
     - HLEN
   * - 0x00, 0x01
     - ICReq, ICResp
     - 128
   * - 0x02, 0x03
     - H2CTermReq, C2HTermReq
     - 24
   * - 0x04
     - CapsuleCmd
     - 72
   * - 0x05
     - CapsuleResp
     - 24
   * - 0x06, 0x07
     - H2CData, C2HData
     - 24
   * - 0x09
     - R2T
     - 24

A header is valid when its type is in the table, its HLEN is the table's and
its PLEN is at least HLEN and below 2^24.

A *strict* header, which the search below accepts, is either a CapsuleResp
whose bytes 0 to 7 are exactly 05 00 18 00 18 00 00 00, or a CapsuleCmd with
flags bits 7:2 clear, HLEN 0x48, PDO zero or at least 0x48, PLEN at least 72
and below 2^16, and PLEN equal to 72 (or 76 with flags bit 0 set) when PDO is
zero. The search finds a strict header only when its eight bytes lie in the
segment.

Events
~~~~~~

A valid CapsuleCmd gives an insert event, and a valid CapsuleResp a completion
event, in either direction.

.. list-table::
   :header-rows: 1

   * - event field
     - insert (CapsuleCmd)
     - completion (CapsuleResp)
   * - key
     - {queue pair, CID}, CID from PDU bytes 10 to 11
     - {queue pair, CID}, CID from PDU bytes 20 to 21
   * - namespace index
     - NSID (bytes 12 to 15) minus 1 for NSID 1 to 127, else 127
     - not used
   * - opcode
     - byte 8
     - not used
   * - status
     - not used
     - bytes 22 to 23
   * - stamp
     - the cycle counter at the edge that accepts the beat holding PDU byte 23
     - the same

The stamp counter is a free-running 22-bit count of ``core_clk`` cycles.
Events of one segment enter the event FIFO in wire order.

Walking and resynchronisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TCP segments do not follow PDU boundaries. A resync table of 32 connections
keeps for each the next expected sequence number, the distance from it to the
next PDU header, and a header cut by the previous segment's end with the number
of its bytes received (at most 23). An entry is written at the end of every
segment that is walked to its end. A new connection takes a free entry, or else
the entry written least recently. A lookup or a retransmission is not a write.

The bytes of cut headers are held in four slots that all connections share.
Every saved cut header takes a slot, whatever its type. A header that the
segment end cuts after eight bytes or more is judged in that segment, and one
that fails validation is not saved. It counts in ``HEADERS_INVALID``, takes no
slot, counts nothing in ``EVENTS_LOST``, and the search after it may find the
header that the segment end cuts. A saved cut header keeps its connection's
slot, or else takes a free one, or else the slot written least recently. The
connection that loses that slot keeps its cut header without the bytes, and
that header gives no event. A cut header that has lost its bytes takes no slot
when it is cut again.

For each NVMe/TCP segment, in this order:

#. A segment with SYN set removes its connection's entry and is not walked.
#. A segment with no payload is ignored.
#. A segment of a connection in the table whose sequence number equals the
   expected one is walked from the stored distance, first completing a saved
   cut header from its leading bytes. It counts in ``SEGMENTS_WALKED``. A cut
   header of eight bytes or more that lost its slot is passed over by its
   PLEN. One of fewer than eight bytes that lost its slot leaves no known
   position, so the segment is searched as in step 5 instead.
#. A segment whose sequence number is below the expected one (the signed
   32-bit difference is negative) is a retransmission. It is not walked, the
   entry is left as it was, and it counts in ``SEGMENTS_SKIPPED``.
#. Any other segment (unknown connection, or a gap) is searched. The walk
   starts at the first payload byte at which a strict header stands, and goes
   on as a normal walk from there. A saved cut header of the connection is
   discarded. A segment in which the search finds no strict header counts in
   ``SEGMENTS_SKIPPED``, and its connection's entry is removed. A segment in
   which it finds one counts in ``SEGMENTS_WALKED``.

A header that fails validation during a walk counts in ``HEADERS_INVALID``, and
the rest of the segment is searched from the byte after it. A saved header that
fails validation when the next segment completes it is searched past from that
segment's first byte. The segment still
counts as walked. At the end of a segment that was walked to its end, the
connection's entry is written (allocated if absent): expected sequence number =
sequence number + payload length, the distance to the next header, and the
bytes of a header that the segment end cut. A segment whose walk ended in a
failed search leaves no entry.

A saved cut header whose type is CapsuleCmd or CapsuleResp counts once in
``EVENTS_LOST`` when its bytes are discarded before its event is formed:

* another connection's cut header takes its slot,
* a new connection takes its entry,
* a SYN removes its entry,
* its connection's next segment is searched as in step 5.

At most three headers start in one beat (the shortest PDU is 24 bytes), and the
walker takes them all in one cycle. Up to three events per cycle enter the
48-entry event FIFO. An event that finds the FIFO full is dropped and counts in
``EVENTS_OVERFLOW``. When the FIFO has room for fewer events than a cycle
offers, the earlier events in wire order enter. The stream is never held back
by parsing.

Tracking
--------

Hash and distribution
~~~~~~~~~~~~~~~~~~~~~

The 26-bit key is k = {queue pair[9:0], CID[15:0]}. Its 10-bit hash is

h = CID[9:0] xor {0000, CID[15:10]} xor reverse(queue pair[9:0])

where reverse puts queue-pair bit 0 at hash bit 9. The bank is h[9:8] and the
set h[7:0]. Any run of 1,024 sequential CIDs on one queue pair puts exactly 256
events in each bank, and a run that starts at a multiple of 1,024 visits every
set of every bank once. The distributor takes at most one event per cycle from the
event FIFO and sends it to its bank. Each bank has a 16-entry event queue, and
an event for a bank whose queue is full waits at the FIFO head. The walker is
never stalled: only the FIFO's read side waits.

Banks
~~~~~

Each bank holds 1,024 commands in 256 sets of four ways. An entry holds its key,
the command's stamp, namespace index and opcode. The age of an entry at an event
is (event stamp - entry stamp) modulo 2^22, and the entry is *aged* when its
age is at least ``AGE_LIMIT``.

- Insert: the lowest-numbered way of the set that is invalid or aged takes the
  command, and ``BANK_INSERTS`` counts it. A key that is already held takes
  another way, and the old entry ages out. With no such way the command is
  dropped, ``BANK_OVERFLOW`` counts it and ``OVERFLOW_SEEN`` is set.
- Completion: the valid, unaged way whose key matches is read out and
  invalidated, and ``BANK_MATCHED`` counts it. Where two or more ways match, the
  one with the smallest age is taken and the others stay. With no match,
  ``BANK_MISSES`` counts it and no record is formed.
- Events of one bank are applied in the order in which they left the event
  FIFO. Events in different banks are independent.
- A scrubber visits the sets in turn and invalidates aged entries, which count
  in ``BANK_AGED``. It visits every set at least once in 16,384 cycles under any
  load. An aged entry that an insert replaces is not counted there.
- The scrubber judges age against the stamp of the oldest event that the bank
  has not applied yet, wherever that event waits, or with no event waiting
  against the stamp counter less six. It never invalidates an entry that an
  event already stamped would find unaged, so a completion finds its command
  exactly when the command is not aged at the completion's stamp, and no
  window near ``AGE_LIMIT`` leaves the outcome free.
- An entry is invalidated within 16,384 cycles after it is aged at that
  reference stamp.

After a core reset every bank clears all its entries (256 cycles) and then
sets ``SWEPT``.

Merge and statistics
~~~~~~~~~~~~~~~~~~~~

Each matched completion forms one record and one statistics update for its
namespace index, in the order in which the merge takes the banks' results
(round robin among banks with a result waiting). Count, sum, minimum, maximum,
flags and the histogram bin are updated as in the record table above. Updates to
one namespace are applied in order and none is lost, whatever their spacing.

A ``STATS_COMMAND`` write enters the update sequence at one point: every update
taken before it is in the snapshot, and with ``CLEAR`` every later update counts
from the cleared record. Which updates near the write fall before it is free.

After a core reset every namespace record is cleared (128 cycles) before
``STATUS.READY`` rises.

Resets
------

- Core reset: every core register, table and counter takes its reset value,
  configuration included. Beats and events in flight are dropped,
  ``s_axis_tready``, ``m_axis_tvalid`` and ``rec_valid`` are low, and the fabric
  side answers every access with ERROR until ``STATUS.READY`` rises.
  The first beat accepted after a core reset starts a frame.
- Fabric reset: the AHB-Lite slave is idle. Traffic, tracking, statistics and
  configuration go on unchanged. A fabric reset alone leaves the fabric side's
  copy of READY, so the first transfer after it gets OKAY.
- A register access that is in the crossing when either domain enters reset
  may complete in the core domain or be abandoned. The AHB response is ERROR if
  it is abandoned, and the read data is never taken from a register cleared by
  the reset. Neither side acts on a request that began before its own reset
  ended.
- The first transfer offered in the cycle after a reset ends is handled as
  usual: on ``s_axis_`` it is refused by ``tready`` until the sweep ends, and on
  AHB it gets ERROR until ``STATUS.READY`` is seen.
