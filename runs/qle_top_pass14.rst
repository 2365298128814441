qle_top fourteenth pass
=======================

The thirteenth pass left the top routed without a violation, with setup
missed by 63.7 ps on 64 endpoints, hold by 0.29 ps on one, one slew miss
and one clock pin over its slew limit. This pass reads why the ECO step
stopped at -63.7 ps, changes the step, and takes p20e's detailed routing
through it again, through fill, finish and the whole sign-off (run p20f).
It then looks at the clock trees behind the last setup misses.

Why the ECO step stopped
------------------------

On p20e's ECO result the worst path to ``held_cut[4]`` still held six
regular-flavour cells, among them the three buffers that fan out
``loop_split[17]``, with 117 to 194 ps of hold at their outputs. The step
took one path to each failing endpoint, so each pass fixed that path and
the next path to the same endpoint came up behind it. In the same way the
paths from ``u_stream_ingress/out_data[194]`` into the frame parser kept
four regular-flavour cells.

The slew miss at ``u_distributor/_289_`` is driven by an ``INVx3`` at the
low flavour, which had 19.4 ps of hold at its output in a trial of the
step, just under its 20 ps guard.

ECO step of p20f
----------------

Each pass now takes up to 20 paths to every failing endpoint, with up to
ten passes, and the guard is 15 ps. A trial on the same database showed a
hold pass moving an ingress register to the regular flavour, whose larger
hold time left its scan input with 1.9 ps, the step's worst hold. The
kit's tables give a register's setup and hold times up to about 5 ps apart
between neighbouring flavours, so a register now moves only while its own
inputs keep 6 ps.

.. list-table::
   :header-rows: 1

   * - ECO step of p20f
     - failing before the pass
     - cells swapped
   * - setup passes 1 to 5
     - 742, 109, 70, 55, 49 endpoints
     - 2,376, 437, 136, 69, 23
   * - setup passes 6 to 10
     - 49 endpoints each
     - 20, 29, 18, 6, 11
   * - slew passes 1 and 2
     - 127, 6 drivers
     - 127, 6
   * - hold passes 1 to 3, below 10 ps
     - 630, 35, 22 endpoints
     - 680, 18, 0
   * - after the step
     - setup -55.32 ps, -1.08 ns in all
     - hold +3.0 ps, no slew miss

Passes 6 to 10 still swapped cells but freed no endpoint. No cell on the
paths to the 22 endpoints left under 10 ps of hold could move slower,
being regular already or held by a guard.

Sign-off of p20f
----------------

The whole run (``runs/signoff/qle_top.txt``) took 41 minutes and ends
SIGNOFF FAIL: 26 checks pass, size and clocks stay open under their rows,
and slack fails on two hold misses at FF that had no row, since p20e's
hold row had been taken out on the step's reading of +3.0 ps. The row is
back in ``signoff/pending`` with p20f's figure. A run of the timing group
alone on p20f (``runs/signoff/qle_top_p20f_timing.txt``, 31 minutes) then
ends SIGNOFF PARTIAL, with slack and clocks open under their rows and
parasitics, electrical, corners, SDC, constrained and exceptions passed.
Electrical passes at every corner in both runs, and routing, drc and lvs
pass on the routed database of p20e.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20e
     - p20f
   * - setup at SS, WNS, endpoints and TNS
     - -63.7 ps, 64, -1.83 ns
     - -55.3 ps, 47, -1.08 ns
   * - hold at FF, worst and endpoints
     - -0.29 ps, 1
     - -0.3 ps, 2
   * - slew misses at SS
     - 1, 0.330 ns
     - none
   * - clock pins over 60 ps of slew at TT
     - one, 70.1 ps
     - one, 70.1 ps
   * - power
     - 127.8 mW
     - 127.8 mW

The worst setup path now runs from the parser's ``second_data[330]``,
behind ``u_second_gate``, into the walker's ``search[9]``, behind
``u_records_gate``. Its two clock paths part below ``clkbuf_1_0_1_core_clk``
and share 22 ps of derate, and every data cell on it is super-low. The
worse hold miss, -0.3 ps, runs from the scan input ``scan_in[5]`` into
the ingress stage's ``out_data[263]`` through seven hold buffers at the
regular flavour. Sign-off times that input from a clock pin in the resync
table, and the flow's constraints from one in the fifth stage, and it read
-0.3 ps where the ECO step read more than +3 ps. The other, -0.1 ps, is
p20e's miss from ``second_ahead[47]`` into the walker's
``landing[1472]``.

Scripts on p20f
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func at SS
     - -55.3 ps, -1.08 ns on 47 endpoints; paths through partition pins +42.7 ps
   * - flat timing, func at FF, hold
     - -0.1 ps on one endpoint; paths through partition pins +4.9 ps
   * - flat timing, shift at SS and FF
     - +809.2 ps; hold -0.1 ps
   * - IR summed across levels
     - 1.33% to 2.09%, worst ``u_bank1`` on VSS (top 1.755% and bank 0.337%)
   * - SLVT share
     - 10.9% of 95,912 cells
   * - scan shift simulation
     - all eight chains pass
   * - outline, channels and pin edges
     - pass

Why the last setup paths miss
-----------------------------

The tree builder puts the 171 clock gates on what it takes for its macro
tree and the 1,165 ungated registers on a register tree, and feeds the
register tree from the clock port through a chain of ten delay buffers
that balances it to the gates' branches. The two trees share no clock
cell. A path between a gated and an ungated register therefore gets no
common-path credit, and the 5% derates act on the whole of both clock
paths, about 0.6 ns each at SS.

On p20e the worst path, from ``loop_split[17]`` on the register tree to
``held_cut[4]`` behind the resync table's ``u_held_gate``, had its launch
clock at 688.3 ps and its capture clock at 583.3 ps, both derated. Without
the derates the two arrivals are about 655.5 and 614.0 ps, so the derates
cost this path 63.5 ps, and the tree's own skew 41.5 ps. The same holds
for the paths from the ingress stage's gated registers into the frame
parser.

A tree with a common trunk gets back part of this. A trial on p20's tree
(``flow/scripts/top_trunk_trial.tcl``, tree-stage database, placement
parasitics with clock wires on M5 as in the tree step) takes the first
buffers out of the register tree's chain and feeds the rest from the
output of ``clkbuf_1_0_1_core_clk``, the gate tree's buffer above the
parser's and the ingress stage's gates.

.. list-table::
   :header-rows: 1

   * - delay buffers taken out
     - setup WNS
     - setup TNS
     - worst hold
   * - none, as built
     - -41.6 ps
     - -0.31 ns
     - +9.9 ps
   * - four
     - -44.6 ps
     - -0.20 ns
     - -12.0 ps
   * - five
     - -16.0 ps
     - -0.02 ns
     - +6.5 ps
   * - six
     - -26.9 ps
     - -0.35 ns
     - +9.1 ps
   * - seven
     - -50.6 ps
     - -1.28 ns
     - -4.3 ps

The chain reaches the source buffer's arrival at SS, 154 ps, after four
buffers, and the new wire from the source to the chain adds 21 ps, so
with five buffers out the chain's tail starts close to its former time.
The paths below the source then share its clock path, about 15 ps of
derate. Each buffer more or less moves the whole register tree by about
30 ps against the gates' branches, and setup loses more than the shared
path gives.

The global-route step now makes this change before its hold repair
(``flow/scripts/top_clock_trunk.tcl``). It connects the chain at the
point nearest the source's arrival, measures the new wire's delay and
moves the connection down the chain by that much. On p20's tree it took
five buffers out.

Run p22
-------

Run p22 takes p20's placement and tree through the global-route step of
this pass, which took five buffers out of the register tree's chain as in
the trial, and then through 20 rounds of detailed routing.

.. list-table::
   :header-rows: 1

   * - at global route
     - p20b
     - p22
   * - setup WNS and TNS at SS
     - -84.8 ps, -6.53 ns
     - -75.2 ps, -3.85 ns
   * - hold endpoints repaired, buffers
     - 219, 166
     - 271, 97
   * - hold after the repair
     - +4.8 ps
     - +5.0 ps
   * - slew misses
     - 44
     - 48
   * - overflow
     - none
     - none

The gain at global route is 9.6 ps of WNS and 41% of TNS, against 25.6 ps
and 92% at the tree stage.

Its layout (``runs/qle_top_p22.png``) keeps p20's placement. Detailed
routing of p22 took 1 h 31 min on 8 threads and 42.8 GB at its
peak, and ends without a violation after round 16.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 5
     - 53,289, 13,487, 12,284, 1,808, 945, 419
   * - 6 to 16
     - 324, 308, 236, 218, 164, 93, 10, 5, 5, 5, 0

The ECO step of this pass then read, on p22's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - ECO step
     - p20f
     - p22
   * - setup before the step, WNS and TNS
     - -134.0 ps, -22.1 ns
     - -123.3 ps, -20.2 ns
   * - hold and slew misses before the step
     - -14.1 ps, 209
     - -28.0 ps, 183
   * - failing endpoints before setup passes 2 and 10
     - 109, 49
     - 109, 34
   * - setup after the step, WNS and TNS
     - -55.3 ps, -1.08 ns
     - -57.3 ps, -0.70 ns
   * - hold after the step
     - +3.0 ps
     - -8.6 ps, 89 endpoints under 10 ps
   * - slew misses after the step
     - none
     - 6

The shared trunk cut the routed TNS by a third and the failing endpoints
before the last setup pass from 49 to 34, but not the worst path. Hold
after routing read -28.0 ps against -14.1 ps, and the hold passes left 89
endpoints under their target with no cell on their paths free to move
slower. So p20f stays the top's reference layout.

The whole sign-off run on p22 (``runs/signoff/qle_top_p22.txt``, with
p20f's pending rows) ends SIGNOFF FAIL: 25 checks pass, routing, drc and
lvs among them, electrical fails, and size, slack and clocks stay open. It
reads
-57.3 ps of setup on 37 endpoints, -0.70 ns in all, with the same worst
path as p20f, and -7.4 ps of hold at FF on five endpoints, the worst from
``u_bank1``'s ``res_valid`` into the merge's queue count. Six pins exceed
the slew limit at SS, the worst the distributor's ``_361_`` at 0.371 ns. The clock pin of the first channel stage's valid
register reads 88.1 ps at TT, against 70.1 ps on p20f.
