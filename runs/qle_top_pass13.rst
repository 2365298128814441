qle_top thirteenth pass
=======================

The twelfth pass left the top without a whole sign-off run, and its ECO
step had written a database whose wires extraction had rewritten. This
pass takes p20b's detailed routing result through the ECO step with its
parasitics extracted in a run of their own, fill and finish, and runs the
whole top sign-off to its end (run p20c). It then finds that detailed
routing had stopped while still clearing violations, and routes p20b's
global route again with more rounds (run p20e).

Run p20c
--------

Run p20c starts from p20b's ``5_2_route_drt.odb``, the router's result
after round 6, and runs the flow of commit 1905f1b from the parasitics
step on. The ECO step read the same figures as in p20b and made the same
swaps.

.. list-table::
   :header-rows: 1

   * - ECO step of p20c
     - failing endpoints before the pass
     - cells swapped
   * - setup passes 1 to 4
     - 744, 153, 86, 72
     - 1,723, 374, 126, 117
   * - hold pass 1
     - 5
     - 9
   * - after the step, on extracted parasitics
     - setup -63.73 ps, -1.84 ns in all
     - hold +0.43 ps

The database the step wrote keeps the router's wires, so the DRC damage of
p20b is gone. The sign-off deck finds 34 markers in four rules against
51,658 in eight, and the GDS holds every wire of the database.

Sign-off of p20c
----------------

The whole run (``runs/signoff/qle_top_p20c.txt``) took 4,493 s and ends
SIGNOFF FAIL. 22 checks pass, six fail (routing, drc, lvs, slack, clocks
and electrical), size stands open in ``signoff/pending`` and five are not
applicable. Every miss now stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20
     - p20b
     - p20c
   * - setup at SS, WNS, endpoints and TNS
     - -123 ps, 686, -20.2 ns
     - -63.7 ps, 64, -1.84 ns
     - -63.7 ps, 64, -1.84 ns
   * - hold at FF, worst, endpoints and TNS
     - -26.3 ps, 183, -1.22 ns
     - -3.3 ps, 12, -0.020 ns
     - -3.3 ps, 12, -0.020 ns
   * - slew misses at SS, worst
     - 1,873, 0.93 ns
     - 198, 0.41 ns
     - 198, 0.41 ns
   * - clock pins over 60 ps of slew at TT
     - one, 201 ps
     - one, 70.1 ps
     - one, 70.1 ps
   * - DRC markers in judged rules
     - 202 in 11 rules
     - 51,658 in 8 rules
     - 34 in 4 rules
   * - database wires missing from the GDS
     - none
     - 20
     - none
   * - shorts in the GDS trace
     - 88
     - 35
     - 37
   * - routing violations, and shorts as the check counts them
     - 2,205
     - 330
     - 330, 69
   * - cell area, wire length, power
     -
     -
     - 15,925 um2, 1.43 m, 127.8 mW

The 34 DRC markers are spacing errors on M4 (24), M5 (8) and V4 (2). The
markers that the log names lie at x 213 to 218 um and y 134 to 139 um,
above the first channel where the router left its violations, and one at
x 287.7 um above the second channel. The deck ran on 191 of the die's 954
windows.

The routing check reads the router's 330 violations in 25 rule and layer
items: 158 end-of-line keep-out, 71 metal shorts, 39 end-of-line spacing,
31 metal spacing, 30 cut spacing and one cut short. It counts 69 shorts
among them. The GDS trace finds 37
shorts, among them one from ``VSS`` through a merge net to a parser net.

Scripts on p20c
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func at SS
     - -63.7 ps, -1.85 ns on 66 endpoints; paths through partition pins +25.9 ps
   * - flat timing, func at FF, hold
     - -3.3 ps, -13.3 ps on 8 endpoints; paths through partition pins 0.0 ps
   * - flat timing, shift at SS and FF
     - +809.2 ps; hold -3.3 ps
   * - IR summed across levels
     - 1.33% to 2.09%, worst ``u_bank1`` on VSS (top 1.755% and bank 0.337%)
   * - SLVT share
     - 10.7% of 95,912 cells
   * - scan shift simulation
     - all eight chains pass
   * - outline, channels and pin edges
     - pass

The worst flat path through a partition pin still leaves ``u_stats`` at
``upd_ready`` and ends in the merge's result queue for ``u_bank0``, now
with 25.9 ps to spare (p20: -115.4 ps). The hold path at 0.0 ps enters
``u_bank2`` at ``scan_in`` from the top's scan input. The flat run counts 66
setup and 8 hold endpoints where sign-off counts 64 and 12, since it
times the partitions' own netlists and parasitics instead of their views.

Detailed routing rounds
-----------------------

The flow stopped detailed routing after round 6, because the first rounds
of the top had taken 17 minutes each. In p20b the rounds took the
violations from 53,720 to 13,887, 12,644, 1,800, 742, 407 and 330, and
rounds 5 and 6 took about two minutes each. The router was still
clearing a fifth or more of what was left in each round when it stopped.

A second run of the router on the saved result, which would have kept the
first 100 minutes, stopped in its first round with DRT-1231 (pin
``u_parser/u_resync.g_slot[1].data[45]`` ``SE`` has no access point), with
and without the router's own pin access step. The flow now runs detailed
routing for 20 rounds in one run.

Run p20e
--------

Run p20e takes p20b's global route through detailed routing of 20 rounds
on 8 threads. The first seven rounds repeat p20b's counts exactly, and the
router stops at round 14 with no violation left.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 6
     - 53,720, 13,887, 12,644, 1,800, 742, 407, 330
   * - 7 to 14
     - 231, 156, 134, 45, 12, 4, 4, 0

The route took 2 h 9 min and 43.1 GB at its peak, against 1 h 42 min on
10 threads for p20b's seven rounds.

The ECO step of p20e is that of commit d90bc62, with its slew passes and
a hold target of 5 ps. On the extracted parasitics it read setup of
-134.0 ps over 742 endpoints, hold of -14.1 ps and 209 pins over their
slew limit.

.. list-table::
   :header-rows: 1

   * - ECO step of p20e
     - failing before the pass
     - cells swapped
   * - setup passes 1 to 4
     - 742, 152, 86, 72 endpoints
     - 1,720, 380, 126, 117
   * - slew passes 1 to 3
     - 127, 6, 1 drivers
     - 127, 5, 0
   * - hold passes 1 to 3, below 5 ps
     - 31, 5, 4 endpoints
     - 39, 3, 0
   * - after the step
     - setup -63.72 ps, -1.83 ns in all
     - hold +3.0 ps, one slew miss

The setup passes alone left 127 drivers over their slew limit, and the
slew passes leave one, ``u_distributor/_289_`` at 330 ps. It moved to the
low flavour in the first pass, and the step found the super-low share
within bounds, so by elimination the hold guard of 20 ps kept it there.

Sign-off of p20e
----------------

The whole run (``runs/signoff/qle_top_p20e.txt``) took 40 minutes and
read the pending rows written for p20c. It ends SIGNOFF FAIL: 22 checks
pass, and slack, clocks, electrical and size are open, with every miss
under a pending row. Routing, drc and lvs pass all their own items and
fail only on the three rows whose misses are gone, for routing, DRC and
the shorts of the GDS trace, which the run asks to remove. This commit
removes them and brings the other rows to p20e's figures. A second whole
run on p20e with the rows so changed (``runs/signoff/qle_top_p20e_open.txt``) ends
SIGNOFF OPEN: 26 checks pass, routing, drc and lvs among them, and slack,
clocks, electrical and size stay open under their rows.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20c
     - p20e
   * - setup at SS, WNS, endpoints and TNS
     - -63.7 ps, 64, -1.84 ns
     - -63.7 ps, 64, -1.83 ns
   * - hold at FF, worst and endpoints
     - -3.3 ps, 12
     - -0.29 ps, 1
   * - slew misses at SS, worst
     - 198, 0.41 ns
     - 1, 0.330 ns
   * - routing violations
     - 330
     - none
   * - DRC markers in judged rules
     - 34 in 4 rules
     - none
   * - shorts in the GDS trace
     - 37
     - none
   * - clock pins over 60 ps of slew at TT
     - one, 70.1 ps
     - one, 70.1 ps

The last hold miss joins the parser's ``second_ahead[47]`` to the walker's
``landing[1472]``, and the last slew miss is the distributor's
``_289_``. The SLVT share is 10.8% of 95,912 cells, the scan shift
simulation passes on all eight chains, and the outline and pin edge
scripts pass.

Flat timing of p20e reads -63.7 ps and -1.83 ns over 64 endpoints at SS
in the functional mode, with 29.3 ps to spare on the paths through
partition pins, and -0.3 ps of hold at FF on one endpoint, with 4.0 ps
through partition pins. The shift mode meets setup by 809.2 ps and misses
hold by the same -0.3 ps. The IR sums across levels read 1.33% to 2.09%,
as on p20c.
