qle_top fifteenth pass
======================

The fourteenth pass left the top's reference layout (run p20f) with setup
missed by 55.3 ps on 47 endpoints, hold by 0.3 ps on two and one clock pin
over its slew limit. This pass reads the clock arrivals behind the worst
paths leaf by leaf, evens out the clock gates whose trees spread widest, and
takes p20's tree through global and detailed routing again (run p23).

Where the worst path's clocks part
----------------------------------

In sign-off of p20f the worst path launches from ``second_data[330]`` at
716.7 ps and captures at the walker's ``search[9]`` at 569.2 ps, both with
their derates. Without the derates the two clock pins stand about 84 ps
apart, so most of the miss is skew inside the tree and not the derates.

The launch clock runs through two repeaters below the second parser
stage's gate, ``clknet_0_u_parser_second_clock_repeater_0_1`` and ``_0_2``,
which the tree step put on a wire over 60 um. The other branches of that
gate have none. We listed every leaf buffer of the core clock with the
mean arrival of its registers and the worst setup and hold slack into and
out of them (placement parasitics at the tree stage, clock wires on M5, the
register tree hung as in the global-route step).

.. list-table::
   :header-rows: 1

   * - clock gate
     - registers
     - leaves, earliest and latest at the tree stage
     - the same on p20f's routed database
   * - ``u_parser/u_first_gate``
     - 534
     - 665 to 764 ps
     - 680 to 779 ps
   * - ``u_parser/u_third_gate``
     - 590
     - 657 to 750 ps
     - 665 to 759 ps
   * - ``u_parser/u_resync.u_held_gate``
     - 193
     - 662 to 736 ps
     - 671 to 747 ps
   * - ``u_parser/u_second_gate``
     - 590
     - 634 to 703 ps
     - 646 to 719 ps
   * - ``u_parser/u_fourth_gate``
     - 534
     - 654 to 710 ps
     - 662 to 717 ps
   * - ``u_parser/u_walker.u_records_gate``
     - 1,872
     - 632 to 658 ps
     - 650 to 686 ps

Every other gate spreads less than 30 ps at the tree stage. The second
stage's leaves fall into two groups, at about 645 and 701 ps, and the late
group launches the worst path. The hooks of the tree step set a gate's
mean arrival, so a gate with two such groups keeps the skew between them.
The spreads on the routed database are within 10 ps of those on placement
parasitics, so the tree step could have seen them.

Gate balance
------------

The global-route step now evens out each gate whose leaves spread more
than ``BALANCE_SPREAD`` (30 ps) before its hold repair
(``flow/scripts/top_clock_balance.tcl``). Each early leaf buffer gets one
delay buffer ahead of it for every 27 ps that it stands before the latest
leaf, and the gate is then hooked again, with the tree step's hook choice,
so that its registers' mean arrival meets the tree's target.

.. list-table::
   :header-rows: 1

   * - gate balance on p20's tree
     - delay buffers
     - leaves after
     - registers' mean after, target 659.6 ps
   * - ``u_parser/u_first_gate``
     - 104
     - 643 to 669 ps
     - 655.5 ps
   * - ``u_parser/u_second_gate``
     - 45
     - 643 to 661 ps
     - 649.8 ps
   * - ``u_parser/u_resync.u_held_gate``
     - 39
     - 651 to 674 ps
     - 663.8 ps
   * - ``u_parser/u_fourth_gate``
     - 56
     - 648 to 662 ps
     - 653.1 ps
   * - ``u_parser/u_third_gate``
     - 97
     - 657 to 675 ps
     - 663.0 ps

The second stage's late group moves 50 ps earlier. At the tree stage
setup reads -17.2 ps and -67 ps in all against -16.0 ps and -20 ps
without the balance, and hold -15.8 ps before the repair that follows.
These estimates did not show p20f's routed miss at all, so the balance is
judged on the routed database.

Run p23
-------

Run p23 takes p20's placement and tree through the global-route step of
commit f617ffb, which hangs the register tree as in run p22 and then balances
the five gates above, and on through detailed routing and the ECO step of
commit 4dc5c0e.

.. list-table::
   :header-rows: 1

   * - at global route
     - p22
     - p23
   * - setup WNS and TNS at SS
     - -75.2 ps, -3.85 ns
     - -77.5 ps, -3.23 ns
   * - hold endpoints repaired, buffers
     - 271, 97
     - 813, 128
   * - hold after the repair
     - +5.0 ps
     - +4.8 ps
   * - slew misses
     - 48
     - 46
   * - overflow
     - none
     - none

Detailed routing took 1 h 31 min on 8 threads and 43.0 GB at its peak, and
ends without a violation after round 13.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 6
     - 54,256, 13,881, 12,222, 1,836, 781, 507, 386
   * - 7 to 13
     - 306, 196, 143, 76, 8, 8, 0

.. list-table::
   :header-rows: 1

   * - ECO step
     - p20f
     - p23
   * - setup before the step, WNS and TNS
     - -134.0 ps, -22.1 ns
     - -127.3 ps, -14.9 ns
   * - hold and slew misses before the step
     - -14.1 ps, 209
     - -39.0 ps, 203
   * - failing endpoints before setup passes 2 and 10
     - 109, 49
     - 67, 18
   * - setup after the step, WNS and TNS
     - -55.3 ps, -1.08 ns
     - -48.5 ps, -0.47 ns
   * - hold after the step
     - +3.0 ps
     - -19.8 ps, 161 endpoints under 10 ps
   * - slew misses after the step
     - none
     - 17

The balance did what it was for. On p23's ECO result the paths into the
walker's ``search`` registers, p20f's worst, miss by 25.4 ps at most, and
TNS falls to less than half of p20f's. Most of the 18 failing endpoints
are now the resync table's held registers, the worst
``held_capsule_given`` at -48.5 ps. The balance set the held gate's mean
arrival 8 ps earlier than before and took its latest leaves up to 68 ps
earlier, which paths into these registers lose.

Hold after routing reads -39.0 ps against +4.8 ps at global route. The
worst misses end at the merge's queue counters for ``u_bank1``, reached
from the core reset register and from ``u_bank1``'s ``res_valid``, whose
clock pins stand 213 ps after the reset register's at FF. Every cell
between the registers on these paths is at the regular flavour already, so
the ECO step cannot move them. Run p22, which has the same register-tree hang, missed hold on the
same counters by 7.4 ps in sign-off. The 17 slew misses are all in the
distributor, the worst ``u_distributor/_289_`` at 429.5 ps against 320 ps,
which the ECO step's slew passes left in place.

The whole sign-off run on p23 (``runs/signoff/qle_top_p23.txt``, with
p20f's pending rows) ends SIGNOFF FAIL: 26 checks pass, routing, drc and
lvs among them, electrical fails on the 17 slew misses, and size, slack
and clocks stay open under their rows.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20f
     - p23
   * - setup at SS, WNS, endpoints and TNS
     - -55.3 ps, 47, -1.08 ns
     - -48.5 ps, 19, -0.47 ns
   * - worst setup path
     - ``second_data[330]`` to ``search[9]``
     - the walker's ``bypass`` to ``held_capsule_given``
   * - hold at FF, worst and endpoints
     - -0.3 ps, 2
     - -17.7 ps, 12
   * - slew misses at SS
     - none
     - 17, worst 0.430 ns
   * - clock pins over 60 ps of slew at TT
     - one, 70.1 ps
     - one, 88.4 ps
   * - power
     - 127.8 mW
     - 129.5 mW
   * - SLVT share
     - 10.9%
     - 10.6% of 96,794 cells

Its layout (``runs/qle_top_p23.png``) keeps p20's placement. With a
failing electrical check and a hold miss 17 ps deep, p23 does not replace
p20f, which stays the top's reference layout.

Gate balance in the tree step (run p24)
---------------------------------------

The tree step now balances the same way after its hooks and before its
repairs, so that the repairs see the balanced tree. Run p24 takes p21's
placement, the placement flow of this commit, through the tree step. Run
p21 had been stopped in the same step's hold repair, which had stood at
-80.2 ps on the resync table's ``held_tail[55]`` for over 3,000 endpoints.

.. list-table::
   :header-rows: 1

   * - gate balance in p24's tree step
     - leaves before
     - delay buffers
   * - ``u_parser/u_first_gate``
     - 734 to 834 ps
     - 106
   * - ``u_parser/u_second_gate``
     - 705 to 771 ps
     - 44
   * - ``u_parser/u_third_gate``
     - 722 to 816 ps
     - 97
   * - ``u_parser/u_fourth_gate``
     - 726 to 782 ps
     - 56
   * - ``u_parser/u_resync.u_held_gate``
     - 756 to 829 ps
     - 39
   * - ``u_merge/u_take_gate``
     - 733 to 809 ps
     - 19

.. list-table::
   :header-rows: 1

   * - tree step
     - p21
     - p24
   * - setup after the setup repair
     - -21.7 ps
     - -0.3 ps
   * - hold endpoints found, worst
     - 5,263, -122.2 ps
     - 5,986, -87.5 ps
   * - hold repair
     - stopped at -80.2 ps
     - ends at its 10 ps margin with 6,532 buffers
   * - time on the step
     - 1 h 29 min on 8 threads until stopped
     - 1 h 07 min on 6 threads, 3.9 GB

On p24's tree the global-route step at first hung the register tree as on
p20's, and a trial at the tree stage read setup of -16.6 ps with the hang
against -2.1 ps without it. The hang now runs only where
``TRUNK_SOURCE`` names a buffer, and the configuration names none. The
global-route step's gate balance found one gate over 30 ps on p24's tree,
the merge's take gate at 705 to 800 ps, which the tree step had padded
with 19 buffers already, and padded it with 25 more.

.. list-table::
   :header-rows: 1

   * - at global route
     - p23
     - p24
   * - setup WNS and TNS at SS
     - -77.5 ps, -3.23 ns
     - -74.3 ps, -7.19 ns
   * - hold endpoints repaired, buffers
     - 813, 128
     - 662, 43
   * - hold after the repair
     - +4.8 ps
     - -0.27 ps
   * - slew misses
     - 46
     - 48
   * - overflow
     - none
     - none

Detailed routing of p24 took 1 h 25 min on 8 threads and 43.3 GB at its
peak, and ends without a violation after round 8. This is the first
routed top from the placement and tree steps of the flow as committed.

.. list-table::
   :header-rows: 1

   * - rounds
     - violations after each round
   * - 0 to 8
     - 51,544, 11,467, 10,055, 697, 92, 29, 13, 13, 0

.. list-table::
   :header-rows: 1

   * - ECO step
     - p20f
     - p23
     - p24
   * - setup before the step, WNS and TNS
     - -134.0 ps, -22.1 ns
     - -127.3 ps, -14.9 ns
     - -140.3 ps, -21.3 ns
   * - hold and slew misses before the step
     - -14.1 ps, 209
     - -39.0 ps, 203
     - -33.1 ps, 112
   * - setup after the step, WNS and TNS
     - -55.3 ps, -1.08 ns
     - -48.5 ps, -0.47 ns
     - -41.1 ps, -1.01 ns
   * - hold after the step
     - +3.0 ps
     - -19.8 ps, 161 endpoints under 10 ps
     - -23.6 ps, 707 endpoints under 10 ps
   * - slew misses after the step
     - none
     - 17
     - 58

Its layout (``runs/qle_top_p24.png``) shows the open channel tops of this
flow, with the merge's cells down the top of the first channel, and
10.2% of its 98,566 cells are super-low.

The ECO step's slew passes left nine slew misses on p24, and its hold
passes, which move cells to slower flavours, raised them to 58. Setup
reads the best WNS of the three, but hold and slew rule p24 out as the
reference too.

The whole sign-off run on p24 (``runs/signoff/qle_top_p24.txt``, with
p20f's pending rows and without recording its figures) ends SIGNOFF FAIL:
25 checks pass, routing, drc, lvs and ir among them, and the scan shift
simulation passes all eight chains on its final database.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p20f
     - p24
   * - setup at SS, WNS, endpoints and TNS
     - -55.3 ps, 47, -1.08 ns
     - -41.1 ps, 48, -1.01 ns
   * - worst setup path
     - ``second_data[330]`` to ``search[9]``
     - the ingress stage's ``out_data[98]`` to the frame parser's ``first_next_offset[2]``
   * - hold at FF, worst, endpoints and sum
     - -0.3 ps, 2
     - -22.9 ps, 276, -2.11 ns, the worst from the second channel stage into the third
   * - hold at TT
     - met
     - -6.9 ps on 15 endpoints, with no pending row
   * - slew misses at SS
     - none
     - 58, worst the second channel stage's scan inputs at 0.412 ns
   * - clock pins over 60 ps of slew at TT
     - one, 70.1 ps
     - none, so the pending row for it fails as stale
   * - power
     - 127.8 mW
     - 131.4 mW

The two-leg hook chains clear the clock slew miss that p20's tree left at
the first channel stage's valid register. The record check fails too,
since the run compares its cell area, power and wire length with p20f's
recorded figures.
