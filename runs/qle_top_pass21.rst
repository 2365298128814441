qle_top twenty-first pass
=========================

This pass takes run p29 of the twentieth pass on from its tree step,
whose database the build folder still held, through global routing,
detailed routing and the ECO steps.

Build folder
------------

A new checkout gives every file a new date, and the flow's rules compare
dates, so a kept build folder used to run every partition and the top
again from synthesis. ``make`` now gives each tracked file whose content
matches the record of the last make in that folder the date of that run
(``scripts/source_dates.py``, record ``build/source_dates.tsv``). A clone
of this commit on the build folder of this pass gave 211 of its 212 files
their recorded dates, and ``make -n cts-qle_top`` then had nothing to run.

The partitions' views are now written only when the partition's GDS is
newer than them. Before, ``make signoff`` wrote them on every run, and
since the top's synthesis reads them, a sign-off after a finished top
would have started the top again from synthesis.

Partitions
----------

The partitions' databases of the twentieth pass were kept. Their whole
sign-off runs, side by side at the start of the global-route step, took
about 12 minutes each and end SIGNOFF PASS with 28 checks each, with the
figures of the twentieth pass.

Global route
------------

The global-route step of p29 took 1 h 41 min on eight threads, about 70
minutes of it in the two hold repairs. Global routing ends without
overflow, with 1,629,850 um of wire as in p27.

.. list-table::
   :header-rows: 1

   * - at the end of the global-route step
     - p29
     - p27
   * - setup at SS, WNS and TNS
     - -72.1 ps, -12.87 ns
     - -72.1 ps, -14.82 ns
   * - failing setup endpoints
     - 529
     -
   * - hold at FF, worst
     - -2.2 ps, two endpoints
     - +5.6 ps
   * - hold buffers added at global route
     - 2,772
     - 2,818
   * - slew violations
     - 4
     - 4
   * - overflow
     - 0
     - 0

The guard keeps 24,049 nets from both hold repairs. The first repair
starts at -40.7 ps on 1,395 endpoints under its 10 ps margin and stops at
-2.2 ps on the scan input of the parser's ``second_data[510]``, as in p28.
The second, with the stream and partition uncertainties, starts at
-15.0 ps on 3,183 endpoints and stops at the same endpoint. Both repairs
spend their last sweeps over every endpoint under the margin without
moving that one, and the second took about 55 minutes.

The worst setup path no longer crosses a hold buffer. It runs from the
walker's ``landing[901]`` into its ``lane_position[18]`` at -72.1 ps,
through five BUFx16f buffers of the placement repair on the register's
output and 22 logic cells. The third runs from ``second_ahead[111]``
into the walker's ``search[10]`` at -69.8 ps.

Detailed route
--------------

Detailed routing of p29 started at once on the global-route step's
database, on eight threads, at up to 42.8 GB. It ends without a violation
after round 7, in 3 h 22 min, where p26's ended after round 16 in 1 h
47 min. Its first three rounds took 2 h 40 min of it.

.. list-table::
   :header-rows: 1

   * - detailed routing
     - p29
     - p26
   * - pin access and track assignment
     - 11 minutes
     -
   * - round 0, time and violations after it
     - 59 minutes, 53,055
     - 56,555
   * - round 1
     - 60 minutes, 12,117
     - 16,400
   * - round 2
     - 41 minutes, 10,370
     - 15,418
   * - round 3
     - 22 minutes, 653
     - 2,471
   * - rounds 4 to 7
     - 8 minutes, 27, 4, 4, 0
     - 872, 387, 197, 129 after rounds 4 to 7, none after round 16

ECO step
--------

The extraction for the ECO step took two minutes. Routed, p29 reads
better than p26 did on setup and slew, and worse on hold.

.. list-table::
   :header-rows: 1

   * - routed, before the ECO step
     - p29
     - p26
   * - setup at SS, WNS and TNS
     - -125.0 ps, -40.19 ns
     - -197.9 ps, -74.10 ns
   * - failing setup endpoints, before the first pass
     - 979
     - 1,137
   * - hold at FF, worst
     - -22.6 ps
     - -11.5 ps
   * - pins over their slew limit
     - 114
     - 431
   * - super-low cells
     - 11,398 of 101,792
     - 11,192 of 99,839

The setup swaps took the failing endpoints from 979 before the first pass
to 130 before the ninth, where p26's ended at 176 before its tenth, with
12,568 super-low cells after the ninth. The passes took 35 minutes. We
stopped the step in its tenth setup pass, before its slew and hold
passes, so that this pass could be recorded, and it wrote no database.
The routed database and its parasitics are kept for the next run.

The ECO route step, fill and finish have not run on p29, so the ECO
route step in its present form has still not run on the top, and the
question of DRT-1231 on the top stays open. The top's whole sign-off,
flat timing and the target scripts have not run on this RTL.
