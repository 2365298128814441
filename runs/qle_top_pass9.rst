qle_top ninth pass
==================

The eighth pass took the top to its first layouts and left seven sign-off
checks failing. This pass acts on four of their causes at once and takes the
top to a new layout, run p18. Every trial below was judged on p17's own
databases before the run.

Causes found in p17
-------------------

Setup in the parser
~~~~~~~~~~~~~~~~~~~

The worst setup path ran from the walker's loop pointer through the three
hops of the header chain into the resync table, 2.26 ns of data path in
about 22 levels. A walker that precomputes the chain's exit for each entry
position (pointer doubling) had placed at -635 ps in the top, with its worst
path now from ``second_end`` through the payload-end compares of the header
records. The parser now registers the payload end as a thermometer beside
``second_end``, so each record reads one AND in place of a compare fanned
out from one flop. The search start block is registered one-hot, the first
block holding a strict header is found by a suffix scan, and the commit's
upper position bits leave the hop chain.

.. list-table::
   :header-rows: 1

   * - parser, alone in a 127 x 170 um strip
     - before
     - after
   * - cells, flat synthesis
     - 56,024
     - 58,803
   * - placed WNS at SS
     - -130.0 ps
     - +41.4 ps
   * - failing endpoints
     - 125
     - 0

The top's bench, coverage and mutant runs give the same results as before,
with a record latency of 13 cycles.

Stream wires round the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off read slews up to 1.85 ns on the stream. The worst net,
``channel2_data[94]``, joins two registers 97 um apart with 81 fF of wire.
Its global route left the second channel northward, ran through the north
strip on M2 to M4 and came back down, 150 um of lower metal for a 75 um
span. Of the 588 wires across each of the second to fourth banks, 372 to
468 rose or fell by more than 40 um. Global routing of p17 already showed
3,540 slew misses, so the cause lies in the routes and not in sign-off's
extraction.

The global router's congestion reports show why. Over a bank it counts three
M6 wires to each 0.57 um routing cell at the platform's 25% reduction, and
four with none, against nine tracks there. The 588 wires of a span in a band
of 75 um need 4.5 to a cell. We made three changes:

- M6 keeps all its tracks in global routing.
- Each stream stage stands its registers in one bit order over its fence,
  before the placement repair, with its inverter beside each register. The
  ``s_axis_`` and ``m_axis_`` pins follow the same order, and the records'
  pins move below ``u_stats`` to make room.
- The band grows to 102 um, 37% of the M6 tracks.

The top's global-route step now also repairs slew and capacitance on the
global routes, 20% inside their limits. On p17's clock-tree database this
step took 58 minutes on four threads under load:

.. list-table::
   :header-rows: 1

   * - p17 clock-tree database
     - stock step
     - M6 kept
     - M6 kept, repair
   * - overflow
     - 13
     - 0
     - 0
   * - slew and capacitance misses
     - 3,540 and 58
     -
     - 26 and 0
   * - setup, hold
     - -1,074, -44.7 ps
     - -1,043, -50.5 ps
     - -926, -49.6 ps

Ordering alone, in the 75 um band of p17, cut the tall spans across the
second bank from 278 to 185 and across the third from 320 to 197, but the
placed congestion check then ended at 46 of overflow against 5, since the
ordered wires crowded the band's rows at more than four to a cell.

Clock tree
~~~~~~~~~~

The tree builder put the partitions and the 181 clock gates on its macro
tree and delayed the register tree by nine buffers to meet the partitions'
insertion delay. Ungated parser registers were clocked at 590 ps and gated
ones at 420 ps. The stream gates of three channels hung on one leaf. The
tree is now built for the top's registers and gates alone. The partitions
hang on it afterwards, each at the registers' mean arrival less its view's
insertion delay, each stream stage gets a spine and 15 leaves in its
channel, far branch buffers move to their loads, wires over 60 um are split
and branches over 30 ps off target hang again. On p17's placement, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - p17 placement
     - before
     - after
   * - register clock arrival at SS
     - 475 to 692 ps
     - 449 to 551 ps
   * - clock pins over 60 ps of slew, SS
     - 559, up to 231 ps
     - none, up to 58.9 ps
   * - port skew at SS (limit 62.5 ps)
     - 120 ps
     - 42 ps
   * - hold buffers
     - 5,705
     - 4,589

Power grid
~~~~~~~~~~

Sign-off draws a partition's current at the middle of each of its supply
pins, thin straps of about 4 ohm/um on the banks' M5. The top's nearest M6
straps stood up to 4.85 um away, and two bar cuts joined each crossing. The
grid now puts clusters of 0.544 um straps on the pins' middles (two VSS and
VDD pairs of M6 over the banks, three pairs of M7 over ``u_stats``), joins
the bank pins with arrays of plain cuts and stands the M8 pairs every
5.4 um. A drop analysis of p17's layout with sign-off's feed points and
cell powers read the same 3.51% and 4.42% as sign-off before the change, and
1.58% and 1.75% after it. The straps take 160 of the 1,958 M6 tracks over a
bank, against 138.

The bump feed points were generated again for p18's floorplan, whose die is
527.56 x 172.37 um with the larger parser. The committed points still had
the rows of an early outline.

Run p18
-------

Run p18 synthesised the reworked parser and took every change above from
the floorplan. The parser came to 61,641 cells and the top to 79,962, and
the outline grew to a die of 527.56 x 172.37 um (3.06:1).

.. list-table::
   :header-rows: 1

   * - stage
     - p17
     - p18
   * - placement, WNS and TNS
     - -869 ps, -157.2 ns
     - -491 ps, -354.9 ns
   * - cells and area placed
     - 78,779, 13,475 um2
     - 81,784, 14,040 um2
   * - placed congestion check, overflow after 10 rounds (M6 kept)
     - 5
     - 95
   * - spans rising or falling more than 40 um, first to third channel
     - 278, 320, 205
     - 193, 84, 299
   * - hold buffers, cells and area after the tree
     - 4,017, 89,480, 14,947 um2
     - 7,024, 92,009, 15,592 um2
   * - global-route overflow
     - 13
     - 4,436

The placed worst path runs from the window register ``second_data`` through
the strict-header search into ``u_walker.search``, 20 levels with gates of
drive 1 on nets of 9 to 33 loads. Of 1,740 failing endpoints, 1,043 are the
walker's landing records. In the parser's own placement the same path had
+146 ps. Its cells here stand no further apart, but its nets carry 1.5 to 2
times the capacitance at the same fanout. The parser synthesised with the
flow's own ABC constraints (a BUFx2 driver and 3.9 fF loads), which give it
60,785 cells, still placed alone at +28.5 ps, so the loss comes with the
top's placement of the west strip, whose cause we have not found yet.

Global routing of p18 ended with 4,436 of overflow, 3,300 of it on the west
edge, vertical and horizontal, on ``s_axis_tdata``, ``ingress_data`` and the
hold buffers of the stream inputs. The ingress register had been ordered
too, after global placement had put each register's parser loads beside it,
so its 588 wires into the parser ran up and down the edge. We stopped the
step during its repair.

Run p18b
--------

Run p18b starts from p18's global placement and leaves the ingress register
where global placement put it, beside the parser cells that it feeds. Its
pins keep the places that pin placement gave them. The channel registers and
the egress register are ordered as before.

.. list-table::
   :header-rows: 1

   * - stage
     - p18
     - p18b
   * - placement, WNS and TNS
     - -491 ps, -354.9 ns
     - -491 ps, -352.1 ns
   * - cells and area placed
     - 81,784, 14,040 um2
     - 81,798, 14,054 um2
   * - placed congestion check, overflow after 10 rounds
     - 95
     - 13
   * - spans rising or falling more than 40 um, first to third channel
     - 193, 84, 299
     - 173, 162, 295
   * - hold buffers, cells and area after the tree
     - 7,024, 92,009, 15,592 um2
     - 10,432, 95,456, 15,860 um2
   * - global-route overflow after 5, 10, 15 and 20 rounds
     -
     - 595, 112, 59, 116
   * - final global-route overflow
     - 4,436
     - 121

The hold repair of p18b started from 4,028 endpoints and -63.2 ns, worst at
the scan inputs of the frame parser's registers, against 3,349 and -35.5 ns
in p18. The overflow that stays lies at the top of the first channel, where
the vertical wires of the merge's queue for ``u_bank0``, the bank's result
pins and the stream's jogs between the unordered ingress register and the
ordered first channel meet.

The repair of slew and capacitance in p18b's global-route step went far
slower than on p17's database: after 80 minutes it had reached 59,000 of
97,000 nets, and it had not ended when this record was written. Run p18c
repeats p18b's global route without that repair, to read the routes'
timing:

.. list-table::
   :header-rows: 1

   * - at global route, without the repair
     - p17
     - p18c
   * - overflow
     - 13
     - 121
   * - setup WNS and TNS at SS
     - -1,074 ps, -350.6 ns
     - -638 ps, -692.4 ns
   * - hold at FF
     - -44.7 ps
     - -129.6 ps
   * - slew and capacitance misses
     - 3,540 and 58
     - 2,915 and 3
   * - worst stream slew
     - 1.81 ns
     - 1.01 ns

Of p18c's slew misses 1,384 are parser pins and about 1,300 stream pins,
the worst into ``u_stream_channel3``. The worst hold is at the AHB-Lite
slave's address registers on ``fabric_clk`` (-126 ps), whose tree this pass
did not touch. The scan input of ``u_bank0`` reads -548 ps of hold against
its view, which needs a look at how the partitions' clock pins now hang on
the tree. Detailed routing, the layout and sign-off of p18b are left for the
next run.

Not run in this pass: detailed routing of p18 or p18b, any sign-off check
on them, flat timing, the IR sums and the scan shift simulation.
