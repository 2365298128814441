qle_top nineteenth pass
=======================

The eighteenth pass ended at global routing (run p27), and its build folder
was gone before detailed routing could start. This pass rebuilds both
partitions and the top from a clean build folder on the RTL of commit
e063b3e, and changes only the hold repair on the global routes (run p28,
the flow of commit 70c6380).

Partitions
----------

Both partitions were built side by side on four threads each, the bank in
67 minutes and the statistics partition in 41. Their whole sign-off
runs end SIGNOFF PASS with 28 checks each and give the figures of the
eighteenth pass, +23.4 ps of setup and +5.1 ps of hold for ``qle_bank``,
+67.7 ps and +5.4 ps for ``qle_stats``.

Placement and tree
------------------

Run p28 repeats p27 exactly up to the end of the tree step, on twelve
threads. Synthesis gives the parser 8,694.65 um2. The placement repair
ends at +19.2 ps after 2,175 resizes, 122 buffers and 22 clones. The tree
step's setup repair starts on 209 endpoints and ends at +0.3 ps with none
failing, and its hold repair stops at -39.7 ps on the scan input of the
merge's ``g_bank[3].u_queue.head_result[88]`` (RSZ-0064). Global placement
took 32 minutes, the resize step 45 and the tree step 89, against 26, 33
and 52 in p27, with side runs beside them.

Egress fence
------------

We loaded p28's resized placement with the egress register's fence kept
and ran the legalizer on it. It stops with DPL-0017 on
``u_stream_egress/out_valid``, an SDFHx4 that global placement left in the
row just below the fence. The fence's group holds 1,178 cells, 586 of them
registers 25 sites wide, and four of them stand outside the fence.

The fence's south edge lies at 106.404 um, 0.024 um above a row boundary,
and its west edge at 447.072 um, the west edge of ``u_stats``, off the site
grid. With the fence moved to whole rows and sites the legalizer stops the
same way on ``out_user[0]``. The grid alone is therefore not the cause,
which is still open, and the fence still serves global placement only.

Global route
------------

In p27 the hold repair on the global routes put a 135 ps delay cell on the
output of the parser's ``second_ahead[111]``, and the walker's landing path
behind it then failed by 71 ps. The repair buffers a path at the first
driver whose loads miss hold, and once setup fails on the global routes its
own setup check guards only the worst path. The global-route step now
keeps every net whose driver has less than ``GRT_HOLD_SETUP_GUARD`` (100 ps)
of setup slack from both hold repairs, so that they buffer further along
each path. On the bank's tree database the same guard, set above every
slack, left the worst hold miss of -6.7 ps as it was, where the repair
without it reached +21.0 ps, so the repair honours it.

Global routing of p28 ends without overflow, as in p27. The guard covered
24,049 nets.

.. list-table::
   :header-rows: 1

   * - hold repairs on the global routes
     - p28
     - p27
   * - first repair, start
     - -40.7 ps, 1,395 endpoints under the 10 ps margin
     - the same
   * - first repair, end
     - -2.2 ps on the scan input of the parser's ``second_data[510]``
       (RSZ-0064)
     - +9.6 ps
   * - second repair, with the stream and partition uncertainties, start
     - -15.0 ps on 3,183 endpoints
     - -15.0 ps on 3,131 endpoints
   * - second repair, end
     - not reached, stopped
     - +3.6 ps

The first repair now stops short of its margin. Its worst endpoint is a
scan input, whose driver's net also carries functional paths with less
than 100 ps of setup slack. A buffer there would carry the scan input
alone and leave those paths as they are, but the guard works on whole nets
and so keeps it out. A guard on the buffered loads instead of the net would
let such buffers in.

The second repair was still running after 38 minutes, at the worst hold
of -2.2 ps left by the first, in its second sweep over the endpoints, and
we stopped the run to record it. Its end, the slew passes, the setup figures on the global
routes and detailed routing were not reached in this pass.
