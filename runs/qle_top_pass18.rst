qle_top eighteenth pass
=======================

The seventeenth pass left the top on the mended RTL at -116.7 ps of setup
(p26c), against -55.3 ps before the mends (p20f). This pass shortens the
path that the parser mend lengthened, rebuilds both partitions from a clean
build folder, and lays the top out again from synthesis as run p27.

Walker exit
-----------

The worst paths of p26 run from the walker's ``landing`` registers through
the hop select into the resync table's ``held_cut`` and ``held_lane``
registers. The parser mend added the search past an invalid cut header at
the end of that chain. It selected a skip record by the exit position,
compared the position with the two strict headers after it, subtracted
from the beat end and overrode the exit fields, all after the hop select.

Those steps read only registers apart from the exit position. The walker
now forms the skip record and the cut count for each of the sixteen end
positions ahead of the chain. Each hop selects its own record by its
position and applies the override in parallel with the other hops, and the
hop select comes last, as it did before the mend.

``make walker-equivalence`` proves the new walker's outputs and next state
equal to those of commit 0f834fe in every register state, with its
registers cut open into inputs and outputs, in 18 seconds. With one
override bit inverted it fails.

We timed the synthesised netlists of the three walkers at SS without wires
(``1_2_yosys.v`` of ``make synth-blackbox-qle_top``, OpenSTA on the
functional SDC).

.. list-table::
   :header-rows: 1

   * - synthesised top, SS, no wires
     - before the mends (8ea66d5^)
     - with the mends (0f834fe)
     - this pass
   * - ``landing`` to ``held_cut``, worst arrival
     - 844.8 ps
     - 866.7 ps
     - 844.5 ps
   * - ``landing`` to ``held_lane``, worst arrival
     - 794.4 ps
     - 859.5 ps
     - 808.9 ps
   * - worst parser endpoint slack
     - +243.8 ps
     - +247.5 ps
     - +286.3 ps
   * - parser endpoints under 400 ps of slack
     - 475
     - 486
     - 256

Partitions
----------

Both partitions were built again from a clean build folder with the flow of
this commit and gave the same figures as in the seventeenth pass. Their
whole sign-off runs (``signoff/qle_bank.txt`` and ``signoff/qle_stats.txt``
beside this file) end SIGNOFF PASS with 28 checks each, the record check now
among them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``qle_bank``
     - ``qle_stats``
   * - synthesised cells
     - 7,041
     - 6,003
   * - setup at SS, hold at FF
     - +23.4 ps, +5.1 ps
     - +67.7 ps, +5.4 ps
   * - flow to GDS and views, four threads each, side by side
     - 46 minutes
     - 29 minutes

Synthesis and floorplan
-----------------------

The parser comes to 64,204 cells and 8,694.7 um2 before placement. The
outline step sizes the west strip at 143.91 um for it, against 142.29 um in
p26, and the die at 531.24 x 172.37 um. The M9 straps and so the sign-off
feed points are unchanged (``make bumps-qle_top``).

Placement
---------

Global placement took 26 minutes and the resize and repair step 33 minutes
on twelve threads. The repair ends with a setup repair that starts at
-369.5 ps against its 50 ps margin, with the resync table's ``held_cut[4]``
worst, and stops at +19.2 ps after 2,175 resizes, 122 buffers and 22
clones, with the resync table's ``found_distance[22]`` last.

The first detailed placement stopped on the egress register
(DPL-0017, ``cannot place instance u_stream_egress/out_valid``). Its group,
with 42 repair buffers joined, filled 63.7% of its fence, among them 14
BUFx16f and an SDFHx4 that the repair had sized up. The same error came
back with the fence grown east by 0.6 and by 1.8 um, each time on a
register at the fence's south-west corner, so the fill is not the cause,
and we have not found the one that is. The egress fence now serves global
placement only, as the parser's and the ingress register's do. The
legalizer then places every cell, and 243 of the egress register's 1,180
cells end outside the fence's area.

.. list-table::
   :header-rows: 1

   * - placed top, ideal clocks (``make timing-qle_top``, ``make congestion-qle_top``)
     - p27
     - p26
   * - setup at SS, worst in ``core_clk``
     - +16.0 ps
     - +2.4 ps
   * - hold at FF, worst
     - +8.6 ps
     - +7.4 ps
   * - slew and capacitance violations
     - none
     - none
   * - trial global route overflow
     - none, 23.0% of the tracks used, 1,479,717 um of wire
     - none, 23.4%, 1,493,394 um
   * - SLVT share at global placement
     - 11.3% of 77,633 cells
     - 9.8% of 76,686 cells
   * - floorplan check (``make check-qle_top``)
     - 0 failed
     - 0 failed

The worst setup path of the placement runs from the walker's
``lane_far_position[4]`` into the resync table's ``found_distance[22]``.
The layout picture of the placement is ``qle_top_p27_place.png``.

Tree
----

The tree step took 52 minutes on twelve threads. Its setup repair starts at
-99.3 ps on 209 endpoints, with the resync table's ``found_distance[22]``
worst, and ends at +0.3 ps with no endpoint failing after 495 resizes, 98
buffers and seven clones. p26's stopped at -29.2 ps on 26 endpoints, the
worst into ``held_cut[3]``.

Its hold repair starts at -103.2 ps against the 10 ps margin, on the scan
input of the merge's ``g_bank[2].u_queue.count[0]``, and stops at -39.7 ps
on the scan input of ``g_bank[3].u_queue.head_result[88]`` (RSZ-0064),
where p26's reached its margin. The tree database holds 6,122 hold buffers,
against 8,939 in p26. The log's own count of 674 covers only part of them.
The repair on the global routes clears that endpoint within its first ten
buffers.

Global route
------------

The global-route step took 63 minutes. Global routing ends without overflow,
with 25.1% of the tracks used and 1,629,850 um of wire. The hold repair on
the global routes starts at -40.7 ps against its 10 ps margin, with 1,395
endpoints under it, and ends at +9.6 ps. The second repair, with 35 ps of
hold uncertainty on the stream stages and 16 ps on the 1,778 registers that
capture a partition output, starts at -15.0 ps on 3,131 endpoints and ends
at +3.6 ps on the scan input of the merge's
``g_bank[0].u_queue.g_entry[1].word[27]`` (RSZ-0064). The two repairs put
in 2,818 buffers, so the database holds 8,940 hold buffers, and the
legalizer places them all. The slew passes resize four of six drivers and
leave two.

.. list-table::
   :header-rows: 1

   * - at the end of the global-route step
     - p27
     - p26
   * - setup at SS, WNS and TNS
     - -72.1 ps, -14.82 ns
     - -83.8 ps, -11.03 ns
   * - hold at FF, worst
     - +5.6 ps
     - +1.4 ps
   * - hold buffers added at global route
     - 2,818
     - 36
   * - slew violations
     - 4
     - 13
   * - overflow
     - 0
     - 0
   * - cell area without macros and taps
     - 16,714 um2
     -

We routed the step's database globally once more in a session of its own
and timed it at SS on those routes. It reads -71.4 ps on 607 endpoints,
15.19 ns in all.

.. list-table::
   :header-rows: 1

   * - failing setup endpoints on p27's global routes
     - endpoints
   * - walker ``landing`` and ``landing_go``
     - 257
   * - walker ``search``, ``lane_*``, ``loop_*`` and its copy gate
     - 78
   * - parser event FIFO
     - 57
   * - resync table ``g_slot``
     - 60
   * - resync table held commit, ``copy_index`` and ``found_distance``
     - 40
   * - parser ``event_field``, stage registers, frame parser and counter
     - 48
   * - merge result queues and record FIFO gate
     - 66
   * - ``u_bank3/scan_in``
     - 1

The worst path runs from the parser's ``second_ahead[111]`` through an
HB4xp67 hold buffer of 135 ps, which the repair on the global routes put on
that register's output, two buffers and 14 logic cells into the walker's
``landing[1453]``. These records paths were the worst before the mends
too (p20f). 37 of the failing endpoints belong to the resync table's held
commit, which the walker change shortened, and none of them is among the
15 worst.

The merge's result queue for ``u_bank0`` misses by up to 52.7 ps from
``head_valid`` into the words of entry 2. Its path crosses a chain of 23
repair buffers on the way to the queue's entries and a BUFx2 hold buffer
of the tree step in front of the word's last gate. These paths did not
appear among p26's worst.

Detailed routing did not start in this session. On p26 it took 1 h 47 min
and moved setup from -83.8 ps to -197.9 ps before the ECO step's flavour
swaps.
