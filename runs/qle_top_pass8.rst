qle_top eighth pass
===================

The seventh pass ended in detailed routing with 1,284 of global-route
overflow at the tops of the channels and -174.5 ps of hold in the merge's
queue for ``u_bank0``, part of which the first channel's keep-outs had
pushed below the stream band. This pass makes room for the merge in the
north strip, moves the band down from the channel tops and takes the top to
its first layouts, p16 and then p17 with more room in the parser. The netlist is still the fifth pass's synthesis (77,544
cells, 59,342 in the parser). Every run starts from it on the flow of
commit b1f143b.

Trials at placement
-------------------

Each trial was judged as in the seventh pass, on its placed timing
(``top_timing.tcl``, slow corner, ideal clocks) and on the overflow that
``top_congestion.tcl`` leaves after ten rounds without the clock nets. Both
ran on four threads, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - p14
     - seventh pass, for comparison
     - register fence over the first two banks, 4,900 um2 of it unused
     - -841
     - -169.4
     - 418
   * - p15
     - the register and distributor fence sized by their cells at the
       strip utilization of 40% (26 x 44 um) at the west end of the north
       strip
     - the merge's queues stand above their banks, the overflow stays at the
       channel tops (x = 175 to 375 um, y = 100 to 130 um), all of it stream
       wires
     - -848
     - -181.5
     - 381
   * - p16
     - p15 with the stream band ending 20 um below the banks' north edges
       (``STREAM_CLEARANCE``)
     - the channel tops are free of stream wires, and the merge's queue for
       ``u_bank0`` reaches a little way into the first channel's top
     - -759
     - -186.5
     - 28

We took p16 on to the layout. Its placement has 78,703 cells and 13,462 um2
of cell area.

Clock tree
----------

The clock step repaired hold alone, as in the seventh pass. It inserted
8,748 hold buffers and ended at +10.0 ps, the margin, after six minutes.
The tree and the buffers took the top to 90,309 cells and 14,998 um2. The
worst hold endpoints before the repair were scan inputs in the parser's
event FIFO.

Global routing
--------------

The top's own global-route step ran 20 rounds in 20.5 minutes on 14
threads.

.. list-table::
   :header-rows: 1

   * - run
     - after 5 rounds
     - after 10
     - after 15
     - after 20
     - final
   * - p14
     - 2,093
     - 856
     - 830
     - 1,102
     - 1,284
   * - p16
     - 8,489
     - 411
     - 253
     - 742
     - 550

The p14 figures after 5 to 20 rounds are from the flow's step, with the
clock nets at the default rule, as recorded in the seventh pass. The final
figures are from the top's own step.

In p16 the first rounds pushed stream wires below the band, over the
banks at y = 10 to 30 um. The later rounds brought them back, and the
overflow that stays lies at the top of the first channel, where the
merge's queue for ``u_bank0`` meets ``channel1_data``, and on the west edge
beside the ingress register. By layer it is 46 on M2, 30 on M3, 151 on M4,
78 on M5, 163 on M6 and 82 on M7.

Timing at global route
----------------------

With global-route parasitics p16 reads -1,689 ps of setup (TNS -391.8 ns)
and -305.0 ps of hold.

- The worst setup paths are in the parser's walker. Their drivers load
  far more than at placement: a ``SDFHx1`` drives 59.8 fF with a slew of
  790 ps, and an ``INVx1`` after it takes 710 ps. The top does not repair
  after the tree, so these slews are left to a repair on the routed layout.
- The worst hold paths run between the stream registers. The clock step
  hung the clock gates of ``u_stream_channel1`` to ``u_stream_channel3``
  and one of the parser's gates on a single leaf buffer in the first
  channel, at x = 206 um. A buffer inserted for wire length then drives a
  net of 94 fF that spans the second and third channels, 150 um, over
  the banks where only M6 runs across. At global route this net alone
  takes 305 ps, so the third stage's registers are clocked 300 ps after
  the egress register and the second stage's 350 ps after the first's::

     4   59.98   32.26  190.43  409.40 ^ clkbuf_leaf_44_core_clk/Y (BUFx24_ASAP7_75t_L)
     2   94.16   11.70   26.52  435.92 ^ max_length36438/Y (BUFx16f_ASAP7_75t_SL)
     1    9.61   68.21  305.86  741.78 ^ u_stream_channel3/u_data_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    ...
                               -305.03   slack (VIOLATED)

  The next clock tree gives each stream gate a leaf of its own in its
  channel.

Detailed routing
----------------

Detailed routing of p16 ran on 14 threads from the top's global route. A
first run with 20 rounds was stopped in its first round, since a round took
17 minutes while tens of thousands of violations were left, and the flow's
antenna repair would have routed the top again up to five times. The run
that stands stops after round 6 and repairs no antennas, since the kit has
no antenna rules and no diode cell.

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 58,284
     - 14,808
     - 12,201
     - 941
     - 210
     - 101
     - 71

The step took 58 minutes and 43 GB at its peak. Of the 71 violations left,
46 are end-of-line keep-outs, 9 metal spacing, 6 shorts and 9 end-of-line
spacing, 70 of them in the west strip and most on M2. Finishing wrote the top's
first GDS (``6_final.gds``, 216 MB).

Sign-off of the first layout
----------------------------

We ran ``signoff run signoff/qle_top.toml --record`` on the finished p16
layout, 37 minutes with the top's patience of four. Its output is
``runs/signoff/qle_top_p16.txt``. The first finish of
p16 had kept the filler cells out of the channel keep-outs, and the layout
check found 386 n-wells of the stream registers without a tap. The
keep-outs are now lifted before the fillers go in (``top_fill.tcl``), and
the run below is on that finish. The same first run also failed structure
and crossings for want of entries in the configuration, since the top had
never had a whole run. The register handshake's crossings, both reset
synchronizers and the unread ``ahb_htrans[0]`` are now listed, and both
checks pass.

The verdict is SIGNOFF FAIL, with 21 checks passed. Slacks are in ps,
areas in um2.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - setup, func, SS
     - fail
     - -1,858, 1,057 of 37,388 endpoints, -433 ns in all, worst in the
       parser's walker
   * - hold, func, FF
     - fail
     - -290, 2,650 endpoints, -250 ns in all, between the stream registers
   * - slew and capacitance
     - fail
     - 6,333 pins over 320 ps at SS, up to 1.81 ns, and 84 pins over their
       capacitance limit
   * - clocks
     - fail
     - clock slew up to 303 ps at TT (limit 60) on 668 pins, port skew
       95 ps at SS (limit 62.5) on 97 of 1,297 port registers
   * - routing
     - fail
     - the router's 71 violations, shorts and spacing in the parser, no
       opens
   * - layout (LVS)
     - fail
     - 6 shorts in the parser, wells, ports and opens clean
   * - drc
     - fail
     - 4 markers (M4.S.2, M6.S.2) in the parser on 191 of 954 windows
   * - ir
     - fail
     - VDD 3.51%, VSS 4.42% (limit 2%), worst over ``u_stats`` and
       ``u_bank2``
   * - size
     - fail
     - 77,539 cells synthesised (limit 45,000)
   * - power
     - pass
     - 123.1 mW
   * - cell area
     -
     - 14,998 in 90,300 cells, SLVT 9.4%

Why the slews are long
----------------------

OpenROAD's own extraction of the routed top, without the cut resistances
that sign-off sets, read -206 ps of setup and no slew over its limit. In
sign-off's extraction the worst nets are two-pin nets of the parser whose
wire is far longer than the span of their pins. ``u_parser/_036387_``
joins two cells 32 um apart with 65 fF of wire, in 736 wire segments.
Detailed routing took those nets round the crowded M2 and M3 of the parser
in its later rounds, so the fix is room in the parser's rows and not a
repair of the routed nets alone.

The parser at a lower density
-----------------------------

The slews of p16 pointed at the parser's rows, so run p17 repeats p16 with
the placement density at 0.58 in place of 0.65, and the stream fences sized
at the same 58%, so that they stay as narrow as the density allows. The
channel keep-outs are lifted before the fillers from the start.

.. list-table::
   :header-rows: 1

   * - stage
     - p16
     - p17
   * - placement, WNS and TNS
     - -759 ps, -186.5 ns
     - -869 ps, -157.2 ns
   * - cells and area placed
     - 78,703, 13,462 um2
     - 78,779, 13,475 um2
   * - hold buffers after the tree
     - 8,748
     - 4,017
   * - cells and area after the tree
     - 90,309, 14,998 um2
     - 89,480, 14,947 um2
   * - global-route overflow after 5, 10, 15 and 20 rounds
     - 8,489, 411, 253, 742
     - 8,007, 102, 15, 14
   * - final global-route overflow
     - 550
     - 13
   * - setup and hold at global route
     - -1,689 ps, -305.0 ps
     - -1,074 ps, -44.7 ps
   * - detailed-routing violations, rounds 0 to 6
     - 58,284, 14,808, 12,201, 941, 210, 101, 71
     - 48,913, 11,226, 8,819, 441, 89, 9, 8
   * - detailed-routing time and peak memory
     - 58 min on 14 threads, 43 GB
     - 62 min on 12 threads, 42 GB

The eight violations left in p17 lie in the parser, one of them a short on
M3. Global routing of p17 took 18 minutes on eight threads.

Sign-off of p17
---------------

The whole run on p17 took 35 minutes, and its output is
``runs/signoff/qle_top_p17.txt``. The verdict is SIGNOFF FAIL, with 22 checks
passed, drc among them.

.. list-table::
   :header-rows: 1

   * - check
     - p16
     - p17
   * - setup, func, SS
     - -1,858 ps, 1,057 endpoints, -433 ns
     - -1,245 ps, 1,560 endpoints, -387 ns, worst from the walker's
       loop pointer into the resync table
   * - hold, func, FF
     - -290 ps, 2,650 endpoints
     - -63 ps, 241 endpoints, between the stream registers
   * - slew at SS
     - 6,333 pins, up to 1.81 ns
     - 5,355 pins, up to 1.85 ns, the worst on the stream's wires into
       ``u_stream_channel3``
   * - capacitance at SS
     - 84 pins
     - 66 pins, the stream registers' output inverters
   * - clock slew at TT (limit 60 ps)
     - 668 pins, up to 303 ps
     - 721 pins, up to 279 ps
   * - port skew at SS (limit 62.5 ps)
     - 95 ps, 97 port registers
     - 126 ps, 22 port registers
   * - router violations
     - 71
     - 8, in the parser
   * - shorts
     - 6
     - 1, VSS to a parser net on M3
   * - drc markers judged
     - 4
     - 0
   * - ir, VDD and VSS (limit 2%)
     - 3.51%, 4.42%
     - 3.51%, 4.42%
   * - cells and cell area
     - 90,300, 14,998 um2
     - 89,471, 14,947 um2
   * - SLVT share
     - 9.4%
     - 9.5%
   * - power
     - 123.1 mW
     - 122.9 mW

Room in the parser's rows cut the router's detours there, and the worst
slews moved to the stream. Each stream register drives its wire across a
bank from an inverter after the scan flop's inverted output, and the
placement repair judged those 75 um wires with the platform's estimate.
Sign-off reads up to 82 fF on them.

Flat timing
-----------

``make flat-timing`` linked the top's final netlist with the partitions'
and read each level's sign-off parasitics, for p17.

.. list-table::
   :header-rows: 1

   * - session
     - WNS (ps)
     - TNS (ns)
     - violating endpoints
     - worst partition crossing (ps)
   * - func, slow, setup
     - -1,245.1
     - -387.0
     - 1,560
     - -34.2
   * - func, fast, hold
     - -63.4
     - -4.0
     - 267
     - -18.4
   * - shift, slow, setup
     - +873.1
     - 0
     - 0
     - +6,589.3
   * - shift, fast, hold
     - -63.4
     - -4.0
     - 267
     - -18.4

At the partition pins flat timing reads up to 619 ps worse than the top
does against the partitions' views. The worst setup crossing is
``u_stats/upd_ready`` into the merge (-34.2 ps flat, +584.4 ps on the
views), the worst hold crossing a bank result into the merge's queue
(-18.4 ps). On p16 the same sessions read -1,857.9 ps of setup and
-289.9 ps of hold, and the core reset into ``u_bank3/rst_n`` was the worst
setup crossing at -124.2 ps.

IR drop across levels
---------------------

``make ir-total`` adds each partition's own worst drop to the top's drop at
the partition. On p17 every bank fails both rails (VDD 3.18 to 3.25%, VSS
4.70 to 4.75%, limit 3%), and ``u_stats`` fails VDD at 4.01% and passes VSS
at 2.97%. The top's own drop at each partition is 2.8 to 4.4%, while the
cells beside the banks see under 1%, so the joint between the top's M6
straps and the partitions' M5 and M6 pins needs more metal and more cuts.

Other checks on the final database
----------------------------------

- The scan shift simulation passes on all eight chains of the final
  netlists of p16 and p17, each with the partitions' final netlists
  (``make scan-shift-qle_top``).
- Outline 522.70 x 172.37 um (3.03:1), four channels of 12.000 um, every
  port group on its edge (``make die-outline pin-sides-qle_top``).

What the next pass changes
--------------------------

- The stream registers' clock gates need leaves of their own in their
  channels, and the top's tree needs building to the partitions' insertion
  delay, so that hold, clock slew and port skew close.
- The stream's drivers need sizing for the wire that sign-off extracts
  across a bank.
- The parser misses setup by 1.2 ns in its RTL and is 59,342 cells, so the
  walker and the resync table need rework before the top can close.
- The top's grid needs more metal at the partitions' power pins for the IR
  budget.
