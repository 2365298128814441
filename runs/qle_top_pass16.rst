qle_top sixteenth pass
======================

Run p24 of the fifteenth pass took the committed flow to a routed top with
no clock pin over its slew limit, but it misses hold by 22.9 ps at FF on
276 endpoints and slew on 58 pins. This pass reads where those misses come
from on p24's sign-off databases, changes the global-route and ECO steps,
and takes p24's tree through them again (run p25).

Hold between the channel stages
-------------------------------

We loaded p24's final database with sign-off's libraries, parasitics and
SDC, in sign-off's order, and listed the hold misses at FF by stage.

.. list-table::
   :header-rows: 1

   * - endpoints missing hold at FF on p24
     - endpoints
     - worst
   * - ``u_stream_channel3``
     - 213
     - -22.9 ps
   * - merge queue of ``u_bank2``, entry 1
     - 27
     - -8.6 ps
   * - parser event FIFO
     - 21
     - -6.1 ps
   * - resync table, walker, frame parser, merge opcode
     - 14
     - -6.2 ps

The worst path runs from the second channel stage's ``out_data[416]``
straight into the third stage's, through one inverter. Its launch clock
comes down the register tree and the stage's four-buffer hook chain to
400.1 ps, its capture clock down the gate tree and a six-buffer chain to
484.4 ps. On the global routes the same two clock pins stood 56 ps apart
and the path held with 12.1 ps to spare, so routing moved this path by
35 ps. The data paths between the stages have over 600 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - stream stage endpoints on p24's global routes at FF
     - under 20 ps
     - under 30 ps
     - worst
   * - ``u_stream_channel1``
     - 0
     - 0
     - +59.3 ps
   * - ``u_stream_channel2``
     - 152
     - 239
     - -0.3 ps
   * - ``u_stream_channel3``
     - 219
     - 333
     - +5.1 ps
   * - ``u_stream_egress``
     - 0
     - 28
     - +20.4 ps

Setup paths on p24
------------------

Every register-to-register setup miss on p24 at SS runs between two clock
branches that part at the clock port, the register tree and the gate
tree, or between two gates below it. Their launch clocks stand at 720 to
768 ps and, the walker's copy gate aside, their capture clocks at 614 to
654 ps, both with their derates, so each path loses 100 to 150 ps to skew
and derates. The worst, from the ingress stage
into the frame parser, launches at 727.9 ps through three of the parser's
delay buffers ahead of the ingress gate's chain and captures at 624.7 ps.
A swap of flavour moves a clock buffer by 1 to 3 ps at FF, and in this
pass we leave the tree as it is.

Slew on p24
-----------

The ECO step's slew passes left nine pins over their limit on p24, most of
them the stream registers' own outputs and scan inputs on long wires, with
the registers at the super-low flavour already. Its hold passes then moved
drivers to slower flavours and raised the count to 58.

Changes
-------

- The ECO step's hold passes give back any swap whose cell then drives a
  pin over its slew limit, and leave that cell alone after. On p24's routed
  database the step now ends with 16 slew misses instead of 58, with setup
  and hold as before (-41.1 and -23.6 ps).
- The global-route step repairs hold with 10 ps in hand, up from 5, and
  then the data registers of the channel stages and the egress stage again
  with a hold uncertainty of 35 ps on their clock pins, 25 ps over the
  SDC's. Their scan inputs, which stay inside a stage, are left out of that
  repair, and both settings are undone after it.
- The global-route step then moves the driver of every pin over its slew
  limit up one drive strength in its family and flavour, in up to three
  passes, and legalizes and routes again only what moved. On p24's global
  routes 20 drivers took the slew misses from 48 to none, with setup and
  hold unchanged.

Run p25
-------

Run p25 takes p24's placement and tree through the global-route step of
commit 4d1a104. Its hold repair and the slew passes ran in two sessions,
the second loading the first's database, in the order of the committed
step.

.. list-table::
   :header-rows: 1

   * - at global route
     - p24
     - p25
   * - setup WNS and TNS at SS
     - -74.3 ps, -7.19 ns
     - -74.3 ps, -10.82 ns
   * - hold endpoints repaired, buffers
     - 662, 43
     - 1,873 and 580, 200 and 580
   * - hold after the repair
     - -0.27 ps
     - +6.0 ps
   * - slew misses
     - 48
     - 50 before the slew passes, 2 after
   * - overflow
     - none
     - none

Detailed routing of p25 took 1 h 15 min on 8 threads and 42.4 GB at its
peak, and ends without a violation after round 11.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 5
     - 53,026, 12,423, 11,148, 611, 116, 32
   * - 6 to 11
     - 25, 8, 8, 1, 1, 0

.. list-table::
   :header-rows: 1

   * - ECO step
     - p24
     - p25
   * - setup before the step, WNS and TNS
     - -140.3 ps, -21.3 ns
     - -143.0 ps, -36.8 ns
   * - hold and slew misses before the step
     - -33.1 ps, 112
     - -13.8 ps, 90
   * - failing endpoints before setup passes 2 and 10
     - 129, 45
     - 151, 45
   * - swaps given back for slew in the hold passes
     - none, the step had no such rule
     - 7
   * - setup after the step, WNS and TNS
     - -41.1 ps, -1.01 ns
     - -47.7 ps, -1.17 ns
   * - hold after the step
     - -23.6 ps, 707 endpoints under 10 ps
     - -10.7 ps, 255 endpoints under 10 ps
   * - slew misses after the step
     - 58
     - 6

On the ECO step's result nine endpoints miss hold at FF. Two are in the
third channel stage, the worst ``out_data[23]`` at -10.7 ps, whose launch
and capture clock pins stand 80 ps apart after routing and whose path got
no buffer at global route. Five are in the parser's event FIFO (-6.3 ps at
most), one in the merge queue of ``u_bank2`` (-2.6 ps) and one in the
walker (-0.1 ps). The six slew misses are at the egress stage's data
inputs, the second channel stage's scan inputs and one distributor gate,
the worst 345 ps against 320 ps.

Sign-off of run p25
-------------------

The whole sign-off run on p25 (``runs/signoff/qle_top_p25.txt``, with
p20f's pending rows and without recording its figures) ends SIGNOFF FAIL:
25 checks pass, routing, drc, lvs and ir among them, and the scan shift
simulation passes all eight chains on its final database. Slack misses
only under the pending rows for setup and hold. Electrical fails on six
slew misses, clocks fails because the pending row for clock slew now has
nothing under it, and record fails since the run compares its cell area,
power and wire length with p20f's recorded figures.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20f
     - p24
     - p25
   * - setup at SS, WNS, endpoints and TNS
     - -55.3 ps, 47, -1.08 ns
     - -41.1 ps, 48, -1.01 ns
     - -47.7 ps, 50, -1.17 ns
   * - worst setup path
     - ``second_data[330]`` to ``search[9]``
     - ``out_data[98]`` of the ingress stage to ``first_next_offset[2]``
     - the walker's ``landing[751]`` to ``loop_pointer[19]``
   * - hold at FF, worst, endpoints and sum
     - -0.3 ps, 2
     - -22.9 ps, 276, -2.11 ns
     - -11.0 ps, 16, -0.037 ns
   * - hold at TT
     - met
     - -6.9 ps on 15 endpoints
     - met
   * - slew misses at SS
     - none
     - 58
     - 6, worst the egress stage's ``out_keep[48]`` at 0.345 ns
   * - clock pins over 60 ps of slew at TT
     - one, 70.1 ps
     - none
     - none
   * - cell area and power
     - 15,925 um2, 127.8 mW
     - 16,369 um2, 131.4 mW
     - 16,541 um2, 131.5 mW
   * - SLVT share
     - 10.9%
     - 10.2% of 98,566 cells
     - 10.1% of 100,243 cells

The global-route changes did what they were for: hold misses fell from 276
endpoints to 16 and their sum from 2.11 to 0.037 ns, and slew misses from
58 to six. The worst hold miss is a channel path whose clock pins moved
further apart in routing than the 25 ps allowed for. Setup reads 6.6 ps and
0.16 ns worse than p24's, and the 780 hold buffers of the global-route
step took its TNS there from -7.19 to -10.82 ns. With six slew
misses outside any pending row, p25 does not replace p20f, which stays the
top's reference layout.

Its layout (``runs/qle_top_p25.png``) matches p24's, with the hold
buffers of the stream stages joined to their fences.

What the next pass should take up
---------------------------------

- Every setup miss crosses clock branches that part at the clock port, so
  it carries the derates of about 700 ps of clock path on each side. A
  common trunk ahead of the split between the register tree and the gate
  tree, built in the tree step, would take those derates off the shared
  part.
- The six slew misses and the remaining hold misses need cells that only a
  new detailed route can place. Detailed routing of the top on a routed
  database reroutes every net (a trial on ``qle_bank`` ran its full first
  round and stopped on a pin without access), so such fixes belong before
  detailed routing.
