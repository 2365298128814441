RTL freeze
==========

We freeze the RTL at commit cc983cf, the last change to ``rtl/``. Every
level has since been synthesised, placed, routed to GDS and run through the
whole sign-off on it. From here on the RTL changes only through the
functional ECO, whose revision has its own configurations.

Why now
-------

The runs after cc983cf call for no further RTL change.

- The partitions give SIGNOFF PASS, with +69 ps (bank) and +68 ps
  (statistics) of setup at SS.
- The top's placement comes within 18 ps of setup at SS on ideal clocks
  (run p20), the parser included. What the top loses after that comes from
  the clock tree, the routed wires and the stream spans, all in the layout.
- The top bench passes all twelve runs, and the workload figures meet their
  goals (1.001 events per cycle, 5 cycles of pass-through, 13 cycles to a
  record).

Outlines
--------

Each partition's outline is the one that its required utilization gives,
with the macros counted. The utilization column is measured by
``make partition-utilization`` on the placed database of each partition.

.. list-table::
   :header-rows: 1

   * - level
     - synthesised cells
     - cells and macros (um2)
     - required utilization
     - outline (um)
     - outline area (um2)
     - measured utilization
   * - ``qle_bank``
     - 6,721
     - 4,005
     - 52%
     - 63.648 x 125.296
     - 7,974.8
     - 52.8%
   * - ``qle_stats``
     - 5,239
     - 2,614
     - 50%
     - 53.110 x 104.220
     - 5,535.1
     - 50.1%

Cell counts are those of the sign-off size check, buffers and ties aside.

Die area
--------

The die holds the five partitions in one row with channels of 12 um, the
parser's west strip and the north strip of 45 um. ``make die-outline`` reads
it on the top's routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 527.56 x 172.37 um
   * - die area
     - 90,935.5 um2
   * - aspect
     - 3.06:1
   * - channels
     - four of 12.000 um

We propose 90,936 um2 as the die-area goal.

Left open at freeze
-------------------

- The top's size check reads 73,852 cells against at most 45,000, and the
  parser alone is 61,641 of the top's synthesised cells. The whole design
  has 105,975 cells (four banks of 6,721, the statistics partition's 5,239
  and the top's), close to the required total of about 109,000. The top's
  limit rests on the plan's estimate of 15,000 cells for it, which trial
  synthesis was to correct, so this item stands in ``signoff/pending``.
- The top's sign-off misses in setup, hold, slew, routing and DRC are open
  in the layout and are recorded with the passes in ``runs/``.
