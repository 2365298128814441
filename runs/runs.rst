Runs
====

One row for each run that decided something. Slacks are at the slow corner in
the functional mode, hold at the fast corner, area is standard-cell area
without macros. The records beside this file give the tool's lines, the
diagnosis and the fix of each.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - qle_bank first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 7,326 cells
     - qle_bank_synth.rst
   * - qle_bank placement
     - global placement
     - 0 (+21.5 worst)
     - 0
     - ideal clock
     - 0 at global route
     -
     - 52.8% of core
     - qle_bank_place.rst
   * - qle_bank clock tree
     - detailed placement
     - 0
     - 0
     - met
     -
     -
     -
     - qle_bank_cts.rst, qle_bank_clock.rst
   * - qle_bank first route
     - final
     - +77.3
     - 0
     - +6.4
     - 0
     - 2 router markers (M4 spacing)
     - 1,298
     - qle_bank_route.rst
   * - qle_bank final
     - final, SIGNOFF PASS
     - +69.1
     - 0
     - +6.5
     - 0
     - 0
     - 1,306
     - qle_bank_route.rst, signoff/qle_bank.txt
   * - qle_stats placement
     - global placement
     - 0 (+117 worst)
     - 0
     - ideal clock
     - 0 at global route
     -
     - 50.1% of core
     - qle_stats_place.rst
   * - qle_stats clock tree, macros on the stock tree
     - detailed placement
     - 0
     - 0
     - met with 1,479 hold buffers
     -
     -
     -
     - qle_stats_cts.rst
   * - qle_stats clock tree, macros on their own buffers
     - detailed placement
     - 0
     - 0
     - met with 179 hold buffers
     -
     -
     -
     - qle_stats_clock.rst
   * - qle_stats final
     - final, SIGNOFF PASS
     - +67.7
     - 0
     - +5.4
     - 0
     - 0
     - 971
     - qle_stats_route.rst, signoff/qle_stats.txt
   * - qle_top trial with the first parser
     - detailed placement
     - -603
     - -259,900
     - +16.2 (ideal clock)
     - 2,569 at a trial global route
     -
     - 21,115 at synthesis (158,129 cells)
     - qle_top_synth.rst, qle_top_place.png
   * - qle_top first pass, reworked parser
     - global routing, stopped
     - -474.7 after the tree
     - -275,500
     - met after 9,394 hold buffers
     - about 25,000, not falling
     -
     - 18,871 at synthesis (78,363 cells)
     - qle_top_pass1.rst
   * - qle_top with the parser fenced
     - legalization, stopped
     - -4,696 at placement
     - -3,082,000
     -
     -
     -
     - 18,900 at synthesis (77,544 cells)
     - qle_top_pass1.rst
   * - qle_top at density 0.75
     - clock tree, stopped
     - -599 at placement
     - -157,000
     -
     -
     -
     - 13,200 placed, inflated to 33,276
     - qle_top_pass1.rst
   * - qle_top on the 3:1 outline
     - clock tree, stopped
     - -867 at placement
     - -189,000
     -
     -
     -
     - inflated to 44,929
     - qle_top_pass1.rst
   * - qle_top without routability inflation
     - global routing, stopped
     - -140.2 after the tree
     - -22,600
     - +10.0 with 3,392 hold buffers
     - 24,266 after five rounds, in the parser
     -
     - 14,210 placed
     - qle_top_pass1.rst
   * - qle_top sixth pass, parser fenced, density 0.65
     - placement
     - -776 at placement
     - -130,013
     - ideal clock
     - 2,494 estimated
     -
     - 13,204 placed
     - qle_top_pass6.rst, qle_top_place.png
   * - qle_top sixth pass at 0.75
     - clock tree, stopped (DPL-0016)
     - -274 after the tree
     - -32,488
     - 6,251 hold buffers, not legal
     - 2,707 estimated
     -
     -
     - qle_top_pass6.rst
   * - qle_top sixth pass at 0.65, clock tree
     - clock tree
     - -301 after the tree
     - -34,340
     - +10.0 in the flow's repair, 9,302 hold buffers
     -
     -
     -
     - qle_top_pass6.rst
   * - qle_top sixth pass at 0.65, tree not repaired
     - global routing, stopped in its third series
     - -821 after the tree
     - -161,791
     - -182 at SS
     - 1,435 after 25 rounds, then 800 to 1,900, over the banks
     -
     -
     - qle_top_pass6.rst
   * - qle_top seventh pass p9, egress above ``u_stats``
     - global routing, stopped (GRT-0116)
     - -854 at placement, -272 after the tree
     - -144,275 placed, -31,104 after the tree
     - +10.0 in the flow's repair, 7,217 hold buffers
     - 2,666 estimated, 1,125 to 3,250 routed
     -
     - 13,248 placed, 14,730 after the tree
     - qle_top_pass7.rst
   * - qle_top seventh pass p14, stream registers over the band
     - global routing in the top's own step, after the flow's step stopped (EST-0005)
     - -841 at placement, -2,391 at global route
     - -169,389 placed, -608,836 at global route
     - -174.5 after the flow's repair, about 7,000 hold buffers; -448.9 at global route
     - 418 estimated, 1,284 routed
     -
     - 13,335 placed, 14,911 after the tree
     - qle_top_pass7.rst, qle_top_place.png
   * - qle_top eighth pass p15, register fence sized by its cells
     - placement
     - -848 at placement
     - -181,547
     - ideal clock
     - 381 estimated
     -
     -
     - qle_top_pass8.rst
   * - qle_top eighth pass p16, stream band 20 um below the banks' north edges
     - final, SIGNOFF FAIL
     - -759 at placement, -1,689 at global route, -1,858 in sign-off
     - -186,483 placed, -391,816 at global route, -433,345 in sign-off
     - +10.0 in the flow's repair, 8,748 hold buffers; -290 in sign-off
     - 28 estimated, 550 routed
     - 71 router violations, 4 DRC markers, 6 shorts
     - 13,462 placed, 14,998 final
     - qle_top_pass8.rst, signoff/qle_top_p16.txt
   * - qle_top eighth pass p17, placement density 0.58
     - final, SIGNOFF FAIL
     - -869 at placement, -1,074 at global route, -1,245 in sign-off
     - -157,178 placed, -350,579 at global route, -386,800 in sign-off
     - +10.0 in the flow's repair, 4,017 hold buffers; -63 in sign-off
     - 13 routed
     - 8 router violations, 0 DRC markers, 1 short
     - 13,475 placed, 14,947 final
     - qle_top_pass8.rst, qle_top_p17.png, signoff/qle_top_p17.txt
   * - qle_top ninth pass p18, reworked parser, ordered stream in a 102 um band, new tree and grid
     - global routing, stopped in its repair
     - -491 at placement
     - -354,908 placed
     - +10.0 in the flow's repair, 7,024 hold buffers
     - 95 estimated, 4,436 routed
     -
     - 14,040 placed, 15,592 after the tree
     - qle_top_pass9.rst
   * - qle_top ninth pass p18b, ingress register left where placed
     - global routing; its repair of slew and capacitance had not ended
     - -491 at placement
     - -352,081 placed
     - +10.0 in the flow's repair, 10,432 hold buffers
     - 13 estimated, 121 routed
     -
     - 14,054 placed, 15,860 after the tree
     - qle_top_pass9.rst
   * - qle_top ninth pass p18c, p18b's global route without its repair
     - global routing
     - -638 at global route
     - -692,412 at global route
     - -129.6 at global route
     - 121 routed
     -
     - 15,860
     - qle_top_pass9.rst
   * - qle_top tenth pass p19, setup repair at placement and after the tree
     - final, SIGNOFF FAIL
     - +23.8 placed, -48.8 after the tree, -255 at global route, -328 in sign-off
     - 0 placed, -174,754 at global route, -306,216 in flat timing
     - -105 in the flow's repair, 9,485 hold buffers; -264 in sign-off
     - 85 routed
     - 178 router violations, 2 DRC markers, 18 shorts
     - 14,198 placed, 15,967 final
     - qle_top_pass10.rst, qle_top_p19.png, signoff/qle_top_p19.txt
   * - qle_top eleventh pass p20, tree buffers out of the fence groups, repeaters on long clock wires, channel tops blocked
     - final, SIGNOFF FAIL
     - -17.9 placed, -41.6 after the tree, -74.3 at global route, -123 in sign-off
     - -88 placed, -6,376 at global route, -20,190 in sign-off
     - +10.0 in the flow's repair, 4,835 hold buffers; -26.3 in sign-off
     - 0 routed
     - 2,205 router violations, 202 DRC markers, 88 shorts
     - 14,198 placed, 15,889 final
     - qle_top_pass11.rst, qle_top_p20.png, signoff/qle_top_p20.txt
   * - qle_top twelfth pass p21, p19's global placement with three-fold span inverters, two-leg hook chains and open channel tops
     - tree step, stopped in its hold repair
     - +25.0 placed, -21.7 after the tree's setup repair
     - 0 placed
     - -80.2 after about 2,000 of 5,263 hold endpoints
     -
     -
     -
     - qle_top_pass12.rst
   * - qle_top twelfth pass p20b, p20's tree with M6 restored over the banks, hold repair at global route and the ECO step
     - final, sign-off without its routing check
     - -134.0 before the ECO step, -63.7 after it (extracted)
     - -22.0 ns before the ECO step, -1.84 ns after it
     - +4.8 at global route, +0.4 after the ECO step
     - 0
     - 330 router violations
     - 14,198 placed, 15,925 final
     - qle_top_pass12.rst, signoff/qle_top_p20b.txt
   * - qle_top thirteenth pass p20c, p20b's detailed routing through the ECO step on parasitics of a run of its own, finish and the whole sign-off
     - final, whole sign-off
     - -134.0 before the ECO step, -63.7 after it (sign-off)
     - -22.0 ns before the ECO step, -1.84 ns after it
     - -3.3 (sign-off, FF)
     - 0
     - 330 router violations, 34 DRC markers, 37 shorts
     - 15,925 final
     - qle_top_pass13.rst, signoff/qle_top_p20c.txt
   * - qle_top thirteenth pass p20e, p20b's global route through 20 rounds of detailed routing, the ECO step with slew passes and a hold target, finish and the whole sign-off
     - final, whole sign-off
     - -134.0 before the ECO step, -63.7 after it (sign-off)
     - -22.1 ns before the ECO step, -1.83 ns after it
     - -0.29 (sign-off, FF)
     - 0
     - none left by the router, none in sign-off
     - 15,925 final
     - qle_top_pass13.rst, signoff/qle_top_p20e.txt, signoff/qle_top_p20e_open.txt
   * - qle_top fourteenth pass p20f, p20e's detailed routing through the ECO step with 20 paths to each endpoint, finish and the whole sign-off
     - final, whole sign-off
     - -134.0 before the ECO step, -55.3 after it (sign-off)
     - -22.1 ns before the ECO step, -1.08 ns after it
     - -0.3 (sign-off, FF)
     - 0
     - none left by the router, none in sign-off
     - 15,925 final
     - qle_top_pass14.rst, qle_top_final.png, signoff/qle_top.txt
   * - qle_top fourteenth pass p22, p20's tree with the register tree hung on the gate tree at global route, 20 rounds of detailed routing, the ECO step, finish and the whole sign-off
     - final, whole sign-off
     - -123.3 before the ECO step, -57.3 after it (sign-off)
     - -20.2 ns before the ECO step, -0.70 ns after it
     - +5.0 at global route, -7.4 (sign-off, FF)
     - 0
     - none left by the router, none in sign-off
     - 15,925 final
     - qle_top_pass14.rst, qle_top_p22.png, signoff/qle_top_p22.txt
   * - qle_top fifteenth pass p23, p20's tree with the register tree hung and five clock gates balanced at global route, 14 rounds of detailed routing, the ECO step, finish and the whole sign-off
     - final, whole sign-off
     - -77.5 at global route, -127.3 before the ECO step, -48.5 after it (sign-off)
     - -3.23 ns at global route, -14.9 ns before the ECO step, -0.47 ns after it
     - +4.8 at global route, -17.7 (sign-off, FF)
     - 0
     - none left by the router, none in sign-off
     - 16,128 final
     - qle_top_pass15.rst, qle_top_p23.png, signoff/qle_top_p23.txt
   * - qle_top fifteenth pass p24, p21's placement through the tree step with the gate balance, the global-route step without the register-tree hang, 9 rounds of detailed routing, the ECO step, finish and the whole sign-off
     - final, whole sign-off
     - -0.3 after the tree step's setup repair, -74.3 at global route, -140.3 before the ECO step, -41.1 after it (sign-off)
     - -7.19 ns at global route, -21.3 ns before the ECO step, -1.01 ns after it
     - +10.0 after the tree step's hold repair (6,532 buffers), -0.27 at global route, -22.9 (sign-off, FF)
     - 0
     - none left by the router, none in sign-off
     - 16,369 final
     - qle_top_pass15.rst, qle_top_p24.png, signoff/qle_top_p24.txt
   * - qle_top sixteenth pass p25, p24's tree through the global-route step with the stream hold allowance and slew upsizing, 12 rounds of detailed routing, the ECO step with slew give-back, finish and the whole sign-off
     - final, whole sign-off
     - -74.3 at global route, -143.0 before the ECO step, -47.7 after it (sign-off)
     - -10.82 ns at global route, -36.8 ns before the ECO step, -1.17 ns after it
     - +6.0 at global route (780 buffers), -11.0 (sign-off, FF, 16 endpoints)
     - 0
     - none left by the router, none in sign-off
     - 16,541 final
     - qle_top_pass16.rst, qle_top_p25.png, signoff/qle_top_p25.txt
   * - qle_bank and qle_stats rebuilt on the RTL with the parser and scrubber mends, views and whole sign-off
     - final, whole sign-off
     - bank +23.4, stats +67.7 (sign-off)
     - 0
     - bank +5.1, stats +5.4 (sign-off, FF)
     - 0
     - none in sign-off
     - bank 1,295, stats 971 final
     - qle_top_pass17.rst, signoff/qle_bank.txt, signoff/qle_stats.txt
   * - qle_top seventeenth pass p26, the RTL with the mends through the flow of commit 4500fb1 from synthesis
     - GDS, whole sign-off
     - +2.4 after the placement repair (ideal clocks), -83.8 at global route, -197.9 routed, -115.8 after the flavour swaps and in sign-off
     - -11.03 ns at global route, -4.43 ns in sign-off
     - +1.4 at global route, -10.7 in sign-off on two endpoints
     - 0
     - none in detailed routing after 17 rounds, none in sign-off
     - 16,647
     - qle_top_pass17.rst, qle_top_p26_place.png, signoff/qle_top_p26.txt
   * - qle_top p26b, p26 through the ECO route step with a 10 ps hold target
     - GDS, whole sign-off
     - -324.9 in sign-off
     - -26.44 ns in sign-off
     - +2.7 in sign-off
     - 0
     - none in sign-off
     - 16,650
     - qle_top_pass17.rst, signoff/qle_top_p26b.txt
   * - qle_top p26c, p26 through the ECO route step with a 3 ps hold target
     - GDS, whole sign-off
     - -115.8 before the ECO route step, -116.7 in sign-off
     - -4.42 ns in sign-off
     - +1.8 in sign-off, -2.7 in flat timing
     - 0
     - none in sign-off
     - 16,648
     - qle_top_pass17.rst, qle_top_final.png, signoff/qle_top.txt
   * - partitions eighteenth pass, rebuilt from a clean build folder
     - final, whole sign-off
     - bank +23.4, stats +67.7 (sign-off)
     - 0
     - bank +5.1, stats +5.4 (sign-off, FF)
     - 0
     - none in sign-off
     - bank 1,295, stats 971 final
     - qle_top_pass18.rst, signoff/qle_bank.txt, signoff/qle_stats.txt
   * - qle_top eighteenth pass p27, the walker's exit formed ahead of the chain, from synthesis
     - global route
     - +16.0 placed, +0.3 after the tree, -72.1 at global route
     - -14.82 ns at global route
     - +5.6 at global route
     - 0
     -
     - 16,714
     - qle_top_pass18.rst, qle_top_p27_place.png
   * - qle_top nineteenth pass p28, p27 again from a clean folder, hold repair on the global routes kept off setup-critical nets
     - global route, stopped in its second hold repair
     - +16.0 placed, +0.3 after the tree
     -
     - -2.2 after the first repair on the global routes
     - 0
     -
     -
     - qle_top_pass19.rst
   * - qle_bank ECO route trial of the twentieth pass, 2,996 hold buffers, every signal net's wires cleared
     - ECO route
     -
     -
     -
     -
     - 0 after seven rounds, 56 min (old step with wires kept 1 h 25 min)
     -
     - qle_top_pass20.rst
   * - qle_top twentieth pass p29, p28 again from a clean folder
     - tree, stopped at the start of global route
     - +16.0 placed, +0.3 after the tree
     -
     - -39.7 after the tree's hold repair
     -
     -
     -
     - qle_top_pass20.rst
   * - qle_top twenty-first pass p29, from the tree step through global and detailed routing, the ECO step stopped in its tenth setup pass
     - detailed route, no violation
     - -72.1 at global route, -125.0 routed
     - -12.87 ns at global route, -40.19 ns routed
     - -2.2 at global route, -22.6 routed
     - 0
     - none after round 7 of detailed routing
     -
     - qle_top_pass21.rst

The top's trial run is far from closure: the first parser alone is 88% of its
cells and five times the top's size limit, so the top was placed to prove the
floorplan, pins and power grid and not to judge timing. The passes with the
reworked parser are recorded together in ``qle_top_pass1.rst``, the sixth in
``qle_top_pass6.rst``, the seventh in ``qle_top_pass7.rst`` and the eighth,
the top's first layout, in ``qle_top_pass8.rst``, the ninth in
``qle_top_pass9.rst``, the tenth in ``qle_top_pass10.rst``, the eleventh
in ``qle_top_pass11.rst``, the twelfth in ``qle_top_pass12.rst``, the
thirteenth in ``qle_top_pass13.rst``, the fourteenth in
``qle_top_pass14.rst``, the fifteenth in ``qle_top_pass15.rst``, the
sixteenth in ``qle_top_pass16.rst``, the seventeenth in
``qle_top_pass17.rst``, the eighteenth in ``qle_top_pass18.rst``, the
nineteenth in ``qle_top_pass19.rst``, the twentieth in
``qle_top_pass20.rst`` and the twenty-first in ``qle_top_pass21.rst``. TNS of a repaired tree is the
repair's sum over endpoints. The RTL freeze, with the outlines and the die area that follow
from it, is recorded in ``rtl_freeze.rst``.
