Oronoco-QLE integration notes
=============================

``qle_top`` holds four hardened tracking banks (``u_bank0`` to ``u_bank3``, module
``qle_bank``) and one hardened statistics partition (``u_stats``, module
``qle_stats``). Every partition port is driven from a register and captured in a
register on the far side, so no combinational path crosses a partition edge and
each crossing of the die has a full cycle. All partition ports are on
``core_clk``.

Tracking bank ports
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``, ``rst_n``
     - 1
     - in
     - Clock, and the synchronized core reset (active low, synchronous).
   * - ``scan_en``, ``scan_in``
     - 1
     - in
     - Shift enable and chain input.
   * - ``scan_out``
     - 1
     - out
     - Chain output.
   * - ``evt_valid``
     - 1
     - in
     - An event for this bank. Sent only while the distributor holds a credit.
   * - ``evt_kind``
     - 1
     - in
     - 0 insert, 1 completion.
   * - ``evt_key``
     - 26
     - in
     - {queue pair, CID}.
   * - ``evt_set``
     - 8
     - in
     - Set index, hash bits 7:0.
   * - ``evt_stamp``
     - 22
     - in
     - Event stamp, and between events a stamp that no later event undercuts.
   * - ``evt_namespace``, ``evt_opcode``
     - 7, 8
     - in
     - Insert fields.
   * - ``evt_status``
     - 16
     - in
     - Completion field.
   * - ``evt_credit``
     - 1
     - out
     - One cycle high for each entry of the 16-entry event queue that is freed. The distributor starts with 16 credits.
   * - ``res_valid``
     - 1
     - out
     - A matched completion, one cycle. Sent only while the bank holds a result credit.
   * - ``res_key``
     - 26
     - out
     - {queue pair, CID}.
   * - ``res_issue_stamp``, ``res_complete_stamp``
     - 22, 22
     - out
     - Command and response stamps.
   * - ``res_namespace``, ``res_opcode``, ``res_status``
     - 7, 8, 16
     - out
     - Fields of the command and of the response.
   * - ``res_credit``
     - 1
     - in
     - One cycle high for each entry of the merge's 4-entry queue for this bank that is freed. The bank starts with 4 credits.
   * - ``cfg_age_limit``
     - 22
     - in
     - ``AGE_LIMIT``, at most 2^21.
   * - ``cfg_clear``
     - 1
     - in
     - One-cycle pulse that clears the counters and ``OVERFLOW_SEEN``.
   * - ``csr_addr``
     - 3
     - in
     - Counter select: 0 inserts, 1 matched, 2 misses, 3 overflow, 4 aged.
   * - ``csr_rdata``
     - 32
     - out
     - The selected counter, registered: it follows ``csr_addr`` one cycle later.
   * - ``stat_flags``
     - 8
     - out
     - From the bank's own output register. Bit 0 ``SWEPT``, bit 1 ``OVERFLOW_SEEN``, bits 7:2 low in the base revision.

Statistics ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1
     -
     - As for the bank.
   * - ``upd_valid``
     - 1
     - in
     - An update, taken at an edge where ``upd_ready`` is high.
   * - ``upd_namespace``, ``upd_latency``
     - 7, 22
     - in
     - Namespace index and latency.
   * - ``upd_ready``
     - 1
     - out
     - From a register. Low for one cycle for each host operation, which takes that pipeline slot, and low during the sweep.
   * - ``host_valid``
     - 1
     - in
     - One-cycle request for a host operation. At most one is outstanding.
   * - ``host_namespace``, ``host_clear``
     - 7, 1
     - in
     - The namespace, and whether to clear its record.
   * - ``host_done``
     - 1
     - out
     - One cycle high when the snapshot holds the record.
   * - ``snap_addr``
     - 4
     - in
     - Snapshot word, 0 to 11.
   * - ``snap_rdata``
     - 32
     - out
     - The selected word, registered: it follows ``snap_addr`` one cycle later.
   * - ``cfg_hist_shift``
     - 4
     - in
     - ``HIST_SHIFT``.
   * - ``stat_flags``
     - 8
     - out
     - Bit 0 ``SWEPT``, the other bits low.

Power feed
----------

The block takes its supply through micro-bumps over the die, which join the
top's M9 straps. Sign-off feeds the grid of ``qle_top`` at these bumps only,
not at every strap, so the drop that it reports includes the spread from each
bump into the mesh.

The M9 straps run north to south, 1.6 um wide, with VDD and VSS in turn every
5.4 um, so each rail has a strap every 10.8 um. The bumps follow that pitch:

* Every bump has a 16 um square pad, joined to the M9 straps of its own rail
  that run beneath it.
* Bumps stand in columns 27 um apart, VDD and VSS in turn. A VDD column is
  centred on a VSS strap, so its pads cover the two VDD straps beside it, and
  a VSS column is centred on a VDD strap. The first column is VDD, on the
  second VSS strap from the west edge.
* Rows are 54 um apart and centred on the height of the straps, as many as
  fit. Each rail's bumps therefore form a square array of 54 um pitch.
* Sign-off takes three feed points on each strap under a pad, at the pad's
  centre and 6 um north and south of it.

.. list-table:: Bumps on the trial outline
   :header-rows: 1

   * - figure
     - value
   * - die
     - 651.76 x 154.55 um
   * - rows
     - y 23.22, 77.22 and 131.22 um
   * - VDD columns
     - 12, x 17.226 to 611.226 um
   * - VSS columns
     - 12, x 44.226 to 638.226 um
   * - bumps and feed points
     - 36 and 216 for each rail

The same rule gives four rows and ten columns a rail on the 3:1 outline of
about 560 x 190 um, which is 40 bumps a rail. The points in the sign-off
configuration are listed for the outline that it judges, so they are written
again whenever the outline changes.

The top's drop at a partition's pins adds to the partition's own drop. We
hold the sum to the specification's 3% per rail for each of the five
partitions with ``scripts/ir_total.py``, which reads the sign-off runs of all
three levels.
