qle_top eleventh pass
=====================

The tenth pass traced the top's setup and hold misses to a register tree
whose upper nets ran 180 to 260 um, and its routing misses to the merge's
result queue in the first channel's top. This pass finds why those tree
nets were long, repairs it in the tree step, keeps the channel tops free
of cells and takes the top to a new layout, run p20.

Why the tree's nets were long
-----------------------------

The tree builder places its buffers by its own H-tree, whose points over
the top's sinks fall in the first channel (x = 208 um) and beside
``u_bank0`` (x = 139 um). The legalizer that follows it joins every
ungrouped cell in a stream fence to the fence's group. The tree step then
moves each branch buffer to the middle of its loads, in the parser's strip,
but the buffers kept their fence membership, and the step's final
legalization put them back into the first channel, up to 136 um from where
they had been moved. So the level-three buffer of the worst path in p19
stood at x = 208 um and drove eight leaf buffers at x = 72 to 98 um.

Each tree buffer now leaves its group before it moves. A buffer that
lands on a partition moves 2 um clear of its north edge, or of its west or
east edge where that lies within 10 um, so that a chain does not run back
and forth across a bank. Every clock load more than 60 um from its driver
is then fed through repeaters at most 50 um apart, and the loads within
25 um of it share the last. The tree builder's long-wire repair
(``repair_clock_nets``), which put 85 buffers as small as BUFx4f on 46 nets
in p19, is left out.

Two further findings came from the same trials:

- The legalizer reads ``LEGALIZER_REACH`` in microns (DPL-0005 prints 27,777
  sites and 1,111 rows), so it may move a cell anywhere in the core. Its
  comment now says so.
- Routing the tree's upper nets on M4 and above changes nothing. In p19's
  guides they already lie on M4 to M7 outside the pin access, and a global
  route with ``set_routing_layers -clock M4-M7`` reproduced p19's overflow
  and slacks exactly, so the setting was not kept.

On p19's placement, with the tree step run without its repairs, the spread
of all 18,901 register clock pins on placement parasitics changed as
follows:

.. list-table::
   :header-rows: 1

   * - clock pin arrival, 5th to 95th percentile
     - SS
     - FF
   * - p19 as built
     - 597.8 to 669.2 ps (71 ps)
     - 375.1 to 427.4 ps (52 ps)
   * - repeaters, moved buffers still in their fence groups
     - 708.3 to 845.0 ps (137 ps)
     - 444.4 to 563.7 ps (119 ps)
   * - buffers leave their groups, cleared at a partition's nearest edge
     - 702.0 to 748.5 ps (47 ps)
     - 444.0 to 472.1 ps (28 ps)
   * - cleared at the north edge or a near side
     - 701.1 to 745.5 ps (44 ps)
     - 450.7 to 478.2 ps (28 ps)
   * - the same with the channel tops blocked, the flow of p20
     - 674.4 to 752.4 ps (78 ps)
     - 427.8 to 475.4 ps (48 ps)
   * - p20 as built, on its own placement, after repair
     - 607.4 to 694.8 ps (87 ps)
     - 385.4 to 437.5 ps (52 ps)

In the second row the repeaters were returned to the channel with the
buffers they served. From the third row on, the two registers of p19's
worst path arrive within 30 ps of each other, against 116 ps in p19. The
blocked channel tops moved the merge's queue for ``u_bank0`` and with it
part of the tree. In p20 the registers of the second and third channel
stages arrive 45 to 55 ps before the median and set the 5th percentile,
while the parser's units keep their medians within 25 ps of it. The
percentiles count every register alike, so sign-off below is the measure.

Channel tops
------------

For p20 the channels between the banks kept no cells from the stream
band's top to the banks' north edges (commit d6366e1). Global placement
counts every placement blockage against the area of each fence (GPL-0301
stopped it at 127% in the register fence), so the channel tops were
blocked for legalization only, beside the stream fences' keep-outs and
between the row-end cells, which a blockage over them fails in the
placement check (DPL-0033). The routing of p20 below showed that this
moved the spot rather than cleared it, and the flow has left the channel
tops open again since.

Run p20
-------

Run p20 starts from p19's global placement. Its placement repair ran with
the channel tops blocked from its start, and the blockages were then
replaced by the flow's own before detailed placement, which is what the
flow gives from global placement on.

.. list-table::
   :header-rows: 1

   * - stage
     - p19
     - p20
   * - placement, WNS and TNS (functional SDC, ideal clocks)
     - +23.8 ps, 0
     - -17.9 ps, -87.8 ps
   * - repeaters on long tree wires, branches moved to hooks
     - none, 177
     - 79 on 25 nets, 147
   * - mean register clock arrival at SS, the hooks' target
     - 616.3 ps
     - 665.5 ps
   * - setup after the tree, in the flow's repair
     - -48.8 ps, 12 endpoints
     - -41.6 ps, 25 endpoints
   * - hold after the tree, in the flow's repair
     - stopped at -105.4 ps (RSZ-0064), 306 buffers in that repair
     - +10.0 ps, the margin, 4,835 buffers
   * - cells and area after the tree
     - 96,935, 15,967 um2
     - 95,567, 15,889 um2
   * - tree step run time on 12 threads
     - 37 minutes
     - 67 minutes
   * - global-route overflow
     - 85
     - 0
   * - setup at global route, WNS and TNS
     - -255 ps, -174.8 ns
     - -74.3 ps, -6.4 ns
   * - hold at global route, worst
     - -239.5 ps
     - -17.7 ps
   * - slew and capacitance misses at global route
     - 1,695 and 4
     - 1,646 and 0

The placed slack is 42 ps below p19's. The worst placed path ends in the
result queue for ``u_bank0``, which the blocked channel tops moved, and
runs from the head flag of ``u_bank3``'s queue across the north strip
through 22 buffers.

The hold repair after the tree now ends at its margin. In p19 it stopped on
scan inputs in the parser whose clocks lay 160 ps apart. The tree step
took 67 minutes against 37, about 45 of them in the setup repair, which
began at -148 ps on the enable of the walker's copy gate and ended at
-41.6 ps on the resync table's held cuts.

Detailed routing ran six rounds in 91 minutes on 12 threads, with a peak of
45,540,188 kB, and left 2,205 violations, against 178 in p19: 952
end-of-line keep-out, 596 shorts, 224 end-of-line spacing, 212 metal
spacing and 183 cut spacing among them. 1,892 of them lie in one 20 um
square just above the first channel (200 to 220 um, 120 to 140 um). The
channel top itself is clear, but the merge's result queue for ``u_bank0``
now stands right above it, where the cells of the tree step's database
fill 62% of the rows against 31% in p19, among the channel's wires into
the north strip. Blocking the channel tops moved the spot and made it
worse, so the flow leaves them open again (commit 8055607).

Sign-off of p20
---------------

The whole sign-off run (``runs/signoff/qle_top_p20.txt``) gives SIGNOFF FAIL,
with 22 checks passed and seven failed: size, routing, drc, lvs, slack,
clocks and electrical. Port skew now passes, and hold passes at SS.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p19
     - p20
   * - setup at SS, WNS, endpoints and TNS
     - -328 ps, 1,924, -306 ns
     - -123 ps, 686, -20.2 ns
   * - hold at FF, worst, endpoints and TNS
     - -264 ps, 3,319
     - -26.3 ps, 183, -1.22 ns
   * - hold at SS and TT, worst
     - -270 ps and -266 ps
     - +12.6 ps and -3.8 ps (3 endpoints)
   * - port skew at SS (at most 62.5 ps)
     - 78.9 ps at ``u_registers/ready``
     - 42.2 ps at ``u_stream_egress/out_valid``
   * - clock pins over 60 ps of slew
     - none
     - one at TT, ``u_stream_channel1/out_valid`` at 201 ps
   * - mean core clock arrival at SS, and the skew figure of the clocks check
     - 637 ps, 376 ps
     - 639 ps, 290 ps
   * - slew misses at SS, worst
     - 1,970, 1.31 ns
     - 1,873, 0.93 ns
   * - capacitance misses at SS
     - 30
     - 10
   * - static IR drop of the top, VDD and VSS (at most 2%)
     - 1.73%, 1.76%
     - 1.73%, 1.76%
   * - routing violations, DRC markers, shorts
     - 178, 2 (M4.S.2), 18
     - 2,205, 202 in 11 rules, 88
   * - cell area, wire and power
     - 15,967 um2, 1.575 m, 128.2 mW
     - 15,889 um2, 1.559 m, 128.1 mW

The worst setup path runs from the walker's ``loop_split[15]`` into the
resync table's ``held_cut[4]``, the same pair of units as in p19. Its
launch clock arrives 106 ps after its capture clock, derates included,
against 394 ps in p19. The capture clock passes the held table's clock
gate, which hangs on a hook. The worst hold miss at FF joins the result
valid of ``u_bank1`` to the merge's queue counter. The three misses at TT
are the scan inputs of ``u_bank2``.

The one clock pin over the slew limit is the ungated valid register of
the first channel stage, which hangs alone on a hook at the channel's
foot. Its chain's last buffer would have stood on ``u_bank0`` and was
cleared at the bank's north edge, so the last wire runs 152 um to the
register. The third channel's register has a last wire of 123 um for
another reason. Its chain runs straight down the channel, and its middle
buffer fell in the channel's keep-out strip beside the stream fence, where
the legalizer may place no cell, so it was moved up to the channel's top. A
trial that clears a chain's buffers at the bank side facing the chain's
end shortened the first of these to 88 um on p20's placement but not the
second, and was not kept.

188 of the 202 DRC markers lie in the spot above the first channel, and
the other 14 above the second channel, at 290 um. One of the 88 shorts
joins VDD and VSS with the nets ``bank_flags[13]`` and
``cfg_age_limit[12]``. The slew misses remain on the stream's spans across the banks, 1,705 of the
1,873 in the first to third channel stages, whose drivers are the stages'
INVx1 output inverters, and 84 in the distributor. In p19, ``channel2_data[299]``
was routed 396 um for a span of about 75 um, up the channel and along the
north strip on M2 to M4, since its global route already went round the
bank.

The scan shift simulation passes on all eight chains of p20. The SLVT
share is 10.3% of 95,558 cells, and the outline and pin edge scripts pass.

Flat timing
-----------

Flat timing across the hierarchy on p20 and the partitions' sign-off runs
agrees with the top's sign-off on the views within 6 ps:

.. list-table::
   :header-rows: 1

   * - session
     - WNS
     - violating endpoints
     - worst at a partition pin
   * - functional, slow, setup
     - -123.3 ps
     - 688
     - -115.4 ps
   * - functional, fast, hold
     - -21.2 ps
     - 182
     - -21.2 ps
   * - shift, slow, setup
     - +817.1 ps
     - 0
     - +6,649.9 ps
   * - shift, fast, hold
     - -21.2 ps
     - 182
     - -21.2 ps

In p19 the partition pins read -32.3 ps of setup and -100.2 ps of hold.
Hold at the pins has improved with the rest, while setup at the pins is
now -115.4 ps, a path not yet traced. The IR sums across levels pass at
every partition, from 1.33% (VSS at ``u_stats``) to 2.09% (VSS at
``u_bank1``) against 3%.

Next
----

- Spread the merge's result queue for ``u_bank0`` over the north strip
  above the bank, and leave the channel tops open.
- Place the chain buffers of a hook that runs down a channel inside the
  stream fence, which takes top-level cells, and not in its keep-out
  strips or on a bank.
- Give the stream's spans drivers for their routed length, or keep their
  global routes over the banks.
- Shrink the parser, which is 61,641 of the top's synthesised cells, to
  meet the size limit, and freeze the RTL.
