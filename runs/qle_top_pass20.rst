qle_top twentieth pass
======================

This pass changes the ECO route step (``flow/scripts/top_eco_route.tcl``)
and tries it on the bank's routed database. The build folder was gone
again at its start, so both partitions were built once more from a clean
folder.

ECO route step
--------------

On a clean checkout of commit fea3b7f the top's flow stopped in the ECO
route step. Its detailed router ended with DRT-1231, a pin without access
point, on the scan enable of ``u_merge/u_record_fifo.g_entry[12].word[49]``.
The step had kept the wires of every net whose cells had not changed. The
thirteenth pass met the same error on the scan enable of a parser register,
when the router ran a second time over p20b's saved routes.

The step now clears the wires of every signal net once its buffers are
legalized, and routes the die afresh, globally and then in detail. The
detailed router then starts from the state of the flow's own routing step,
which has never stopped this way on the top. Supply nets keep their
special wires.

Partitions
----------

Both partitions were built side by side on four threads each from a clean
folder, the statistics partition in 41 minutes and the bank in 70, with
their views.

Bank trial
----------

We ran the ECO route step on the bank's routed database, with the bank's
own flow settings and parasitics, on four threads. A hold target of 30 ps
makes its first part put in 2,996 hold buffers in three passes, far more
than the top's nine in p26c, so that the legalizer moves many cells and the
router has much to repair. The old step, kept as it was at commit fea3b7f,
ran on the same input beside the new one.

.. list-table::
   :header-rows: 1

   * - ECO route on the bank, 2,996 hold buffers
     - old step, wires kept
     - new step, wires cleared
   * - nets whose wires are cleared
     - 5,393
     - 8,154, every signal net
   * - violations after each detailed routing round
     - 3,361, 505, 397, 29, 5, 1, 0
     - 3,261, 532, 293, 12, 1, 1, 0
   * - wire length, vias
     - 68,081 um, 101,774
     - 68,286 um, 102,230
   * - detailed routing time
     - 1 h 25 min
     - 56 min
   * - result
     - routed, no violation
     - routed, no violation

Neither run met DRT-1231, so the bank does not reproduce the stop, and
the trial shows only that the new step routes clean and in less time than
the old one. The old step's router worked over every net all the same.
Run on the bank with no buffer at all, so that no wire was cleared, it
assigned tracks to every net and found 199 metal spacing violations on M1
and M2 after its first round in routes that had been clean, with the wire
length unchanged at 64,584 um. We stopped that run in its second round.

A third run of the new step with a hold target of 6 ps put in 33 buffers,
closer to what the top needs, in three passes. Its router cleared the
violations in five rounds, from 3,027, 369, 192 and 11 to none, in 47
minutes, and the bank's wire length came to 64,647 um, against 64,584 um
before the step.

Top
---

Run p29 repeats p28 from synthesis on the views of this pass, on eight
threads, beside the bank trial. It gives p28's figures exactly up to the
end of the tree step. The parser's synthesis area is 8,694.65 um2, the
placement repair ends at +19.2 ps after 2,175 resizes, 122 buffers and 22
clones, the tree step's setup repair ends at +0.3 ps, and its hold repair
puts in 674 buffers and stops at -39.7 ps (RSZ-0064). Global placement
took 41 minutes, the resize step 50 and the tree step 113.

We stopped p29 six minutes into its global-route step, so that this pass
could be recorded. The ECO route step has not run on the top in its new
form.
