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

Detailed routing of p26 started from this database on eight threads and was
in its tenth round when this record was written, after 56555, 16400, 15418, 2471, 872, 387, 197, 129, 105 violations at the
ends of its first rounds, at up to 40.8 GB. The ECO step, fill,
finish and the whole sign-off of the top on this RTL have not run, so none
of the top's sign-off figures on this RTL exists yet.
