qle_top seventeenth pass
========================

Two faults found after the freeze changed the RTL of the parser and of the
bank, so the bank and the top are laid out again. The statistics partition's
RTL is unchanged, and it was rebuilt with the same flow from a clean build
folder. Run p26 takes the top through the flow of commit
4500fb1 from synthesis, against the new partition views.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - figure
     - ``qle_bank``
     - ``qle_stats``
   * - synthesised cells
     - 7,041 (7,191 before)
     - 6,003
   * - outline
     - 63.554 x 125.108 um (63.648 x 125.296 before)
     - 53.110 x 104.220 um
   * - setup at SS, sign-off
     - +23.4 ps (+69.1 before)
     - +67.7 ps
   * - hold at FF, sign-off
     - +5.1 ps
     - +5.4 ps
   * - static IR drop, worse rail
     - 0.33%
     - 0.51%
   * - SLVT share of the final cells
     - 12.6% of 7,927
     - 16.6% of 6,322
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks

The bank loses its stamp counter copy, and its outline follows the smaller
cell area at the same 52% utilization. The bank's read-cycle endpoints keep
183.2 ps at SS at the macros' write enables and 256.0 ps at the result
registers (``make read-cycle-slack``), against at least 120 ps.

Top synthesis
-------------

The parser grows from 61,641 to 63,120 cells with the end-position records
and the search after a failed cut header. The west strip that the outline
step sizes for it is 142.29 um wide, and the core is 527.62 x 170.37 um. The
M9 straps and so the sign-off feed points are unchanged.

The floorplan of p26 reads 529.62 x 172.37 um, 3.07:1, with four channels
of 11.998 um (``scripts/die_outline.tcl``), against 527.56 x 172.37 um and
12.000 um on p20f.

Placement
---------

Global placement took 28 minutes and the resize and repair step 42 minutes on
eight threads. The repair ends with a setup repair, which stops at +2.4 ps
against its 50 ps margin after 2,783 resizes, 144 buffers and 13 clones,
with the walker's ``search`` and the resync table's ``held_cut`` registers
last in its log.

.. list-table::
   :header-rows: 1

   * - placed top, ideal clocks (``make timing-qle_top``, ``make congestion-qle_top``)
     - p26
   * - setup at SS, worst
     - +2.4 ps
   * - hold at FF, worst
     - +7.4 ps
   * - slew and capacitance violations
     - none
   * - trial global route overflow
     - none, 23.4% of the tracks used, 1,493,394 um of wire
   * - SLVT share at global placement
     - 9.8% of 76,686 cells
   * - floorplan check (``make check-qle_top``)
     - 0 failed

``make check-qle_top`` now reads the partitions' slow Liberty views from the
view stems, where it had looked only in the platform folder and failed on the
top. The layout picture of the placement is ``qle_top_p26_place.png``.

Tree and global route
---------------------

The tree step took 59 minutes on eight threads. Its setup repair stops at
-29.2 ps on 26 endpoints, the worst into the resync table's ``held_cut[3]``,
where p24's stopped at -0.3 ps. Its hold repair reaches its 10 ps margin with
8,939 buffers (p24: 6,532), starting from -98.3 ps at the ingress stage's
``out_keep[48]``.

Global routing ends without overflow, with 25.5% of the tracks used and
1,649,873 um of wire. The hold repair on the global routes adds 33 buffers
and stops at -6.8 ps against its 10 ps margin on the parser's
``token_head[18]``, and the stream stages' repair with its 25 ps allowance
adds three more and ends at +1.4 ps. The slew passes find 19 drivers over
their limit, resize 12, and leave eight.

.. list-table::
   :header-rows: 1

   * - at the end of the global-route step
     - p26
     - p25
   * - setup at SS, WNS and TNS
     - -83.8 ps, -11.03 ns
     - -74.3 ps, -10.82 ns
   * - hold at FF, worst
     - +1.4 ps
     - +6.0 ps
   * - hold buffers added at global route
     - 36
     - 780
   * - slew violations
     - 13
     - 2
   * - overflow
     - 0
     - 0

Detailed routing
----------------

The build folder was lost after the tree step, and p26 was run again from
synthesis on the same commit in a clean folder. Every figure above, from
synthesis through global routing, came out the same.

Detailed routing took 1 h 47 min on eight threads, at up to 42.7 GB, and
ends without a violation after round 16.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 5
     - 56,555, 16,400, 15,418, 2,471, 872, 387
   * - 6 to 16
     - 197, 129, 105, 75, 38, 23, 15, 13, 13, 13, 0

ECO step
--------

The flavour swaps of the ECO step read the routed database on its extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - ECO step on p26
     - before
     - after
   * - setup at SS, WNS and TNS
     - -197.9 ps, -74.10 ns
     - -115.8 ps, -4.43 ns
   * - failing setup endpoints, before passes 1 and 10
     - 1,137
     - 176
   * - hold at FF, worst
     - -11.5 ps
     - -11.5 ps, 32 endpoints under 10 ps
   * - pins over their slew limit
     - 431
     - 67, from nine drivers
   * - super-low cells
     - 11,192 of 99,839
     - 12,466

Setup stops at the resync table's ``held_cut`` registers and the walker's
``landing``, ``search`` and ``lane_position`` registers. Every cell on
the worst path is super-low already. The worst runs from the walker's
``landing[925]`` through a chain of three BUFx16f buffers with fanouts of
28, 25 and 32 and 23 logic cells into ``held_cut[3]``. The hold
misses that the swaps leave run between two registers with nothing in
between, such as the merge's ``upd_valid`` into the scan input of
``sequence_number[0]``, 75 ps later on the register tree, or from the input
``rec_ready`` into the record queue's ``rec_valid``. The nine slew drivers
are four logic cells and a register of the parser, three of the tree step's
HB4xp67 hold buffers and the distributor's driver of ``evt_stamp[21]``.

Sign-off of p26
---------------

Fill and finish on the ECO step's result took eight minutes. The whole
sign-off run of that layout (``runs/signoff/qle_top_p26.txt``) took 45
minutes and ends SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - p26
   * - size
     - open, 75,298 cells
   * - slack, setup at SS
     - open under p20f's row, -115.8 ps on 180 endpoints, 4.43 ns in all
   * - slack, hold at FF
     - open under p20f's row, -10.7 ps on two endpoints
   * - electrical
     - fails, 67 pins over their slew limit in both modes
   * - clocks
     - fails only because no clock pin exceeds 60 ps at TT any more, so
       the pending row for clock slew is stale
   * - record
     - fails, since the recorded figures are p20f's
   * - the other 25 checks
     - pass, among them routing, DRC on 191 windows, LVS, IR and corners

The size check counts 75,298 cells at the top. With four banks of 7,041
and the statistics partition's 6,003 the design has 109,465 cells.

ECO route step
--------------

The flavour swaps cannot mend the last hold misses or these slew drivers, so
a new ECO route step (``flow/scripts/top_eco_route.tcl``) follows them. It
puts a BUFx2 of the regular flavour in front of each endpoint with less than
3 ps of hold, while the endpoint keeps 50 ps of setup, in up to three
passes. It moves each slew driver up one drive strength, or puts a BUFx4f
halfway to the loads of a driver that has no stronger cell. The legalizer
then places the new cells, and the nets of every new, moved or resized
cell lose their wires and are routed again, globally and then in detail,
while every other net keeps its wires.

Run p26b is p26 through a first version of the step, which buffered every
endpoint under 10 ps of hold. It put in 35 hold buffers, 30, four and one in
its three passes, 15 of them in the parser's strip, and repaired the nine
slew drivers in one pass, six by a stronger cell and three by a buffer.
Before routing its timing read +7.0 ps of hold, no slew miss and setup
unchanged at -115.8 ps. The legalizer moved 70 cells, none by more than
3 um, and 221 nets lost their wires. Their global routes came to 6,723 um
without overflow.

The detailed router still works over the whole die. Its first round took 19
minutes at up to 45.1 GB on eight threads and left 2,594 violations, and
the eighth round ended without one, 44 minutes in all. The first attempt
of p26b ran beside the sign-off of p26 and was stopped by the machine's
memory limit, so the step was run again alone.

The whole sign-off of p26b fails worse than p26's.

.. list-table::
   :header-rows: 1

   * - sign-off
     - p26
     - p26b
   * - setup at SS
     - -115.8 ps on 180 endpoints, 4.43 ns
     - -324.9 ps on 241 endpoints, 26.44 ns
   * - hold at FF
     - -10.7 ps on two endpoints
     - met
   * - pins over their slew limit, SS, TT and FF
     - 67, none, none
     - 28, 14, 10

The extracted capacitance of the whole die stays at 278.6 pF, but seven
nets grew by 1.5 to 5.5 times. The worst two are the QN nets of the
walker's ``landing[703]`` and ``landing[828]``, from 7.4 to 41.1 fF and
from 8.3 to 37.5 fF, whose loads stand beside the hold buffers that went
into the parser's strip. Their single-strength registers now drive pins at
up to 710 ps of slew, and the worst setup path starts at
``landing[828]``. The others are a net of the merge and three nets of the
stream's second and third channels.

So the step now buffers only endpoints under 3 ps of hold.

Run p26c
--------

Run p26c takes p26's ECO step result through the step of commit bee8e53.
Two passes put in nine hold buffers, for seven endpoints and then two,
eight of them in the merge's part of the north strip and one in the
parser's strip. The slew repair is the same as p26b's. Before routing the
step read +3.3 ps of hold, no slew miss and setup at -115.8 ps, and 78
nets lost their wires and were routed again.

Detailed routing took 46 minutes at up to 45.6 GB, and ended without a
violation after its sixth round, from 1,177, 94, 37, 12 and 12 after the
first five. Two nets grew by more than half, the parser's ``_010583_`` from
19.8 to 39.8 fF and one of the merge from 14.2 to 22.6 fF. Timed at SS and
FF on the parasitics of the flow's final extraction, p26c reads -116.7 ps
of setup on 178 endpoints and 4.42 ns in all, +1.8 ps of hold and ten pins
over their slew limit, the worst at 379 ps on the parser's
``second_data[61]``.

Sign-off of p26c
----------------

The whole sign-off run of p26c (``signoff/qle_top.txt`` beside this file)
took 48 minutes. It passes 26 checks, clocks among them, and ends SIGNOFF
FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - p26c
   * - slack, setup at SS
     - -116.7 ps on 178 endpoints, 4.42 ns in all, open under its row
   * - slack, hold at FF
     - +1.8 ps, so the pending row for hold is stale and fails the check
   * - electrical
     - fails, ten pins of the parser over their slew limit at SS in both
       modes, the worst 379.5 ps at ``second_data[61]``
   * - size
     - open, 75,298 cells
   * - routing, DRC on 191 windows, LVS, IR, corners, clocks, SDC
     - pass

The run recorded its figures in ``runs/signoff.csv``. The hold row is out
of ``signoff/pending`` now, and the setup row gives p26c's figures. A run
of the slack check alone with those rows (``signoff/qle_top_p26c_slack.txt``
beside this file) took eight minutes and leaves slack open.

Targets and flat timing of p26c
-------------------------------

.. list-table::
   :header-rows: 1

   * - script
     - p26c
   * - ``make die-outline``
     - 529.62 x 172.37 um, 3.07:1, four channels of 11.998 um, pass
   * - ``make pin-sides-qle_top``
     - every port on its edge, pass
   * - ``make vt-share-qle_top``
     - 12.5% of 99,851 cells, pass
   * - ``make ir-total``
     - top 1.68% VDD and 1.85% VSS, summed 1.29 to 2.18%, pass
   * - ``make scan-shift-qle_top``
     - eight chains, 0 mismatches, pass
   * - ``make flat-timing``, setup
     - func at SS -116.7 ps on 181 endpoints, +73.6 ps through partition
       pins, shift +838.4 ps
   * - ``make flat-timing``, hold
     - -2.7 ps on six endpoints at FF in both modes, all from ``u_bank1``'s
       result registers into entry 3 of the merge's queue for that bank

The die outline and the pin edges were read on p26's final database, whose
floorplan and ports p26c keeps.
