ECO on the rebuilt partition
============================

The partition that ``make signoff`` rebuilt in run 022 missed hold by
0.004 ns at FF on three ``cfg_timeout`` inputs. A copy of that routed
partition was taken through one round of ``make tcr_lane-eco``
(``flow/common/eco.tcl``) in a clone of commit 178bd85 with the script
below, at 4 threads, and then judged by a whole ``signoff`` run without
``--record``.

Cause of the earlier stop
-------------------------

The ECO used to keep the wires of every net that repair did not touch
and route only the touched ones. On this copy the unchanged script
stopped in the third pass of the detailed route with DRT-1231, on the SI
pin of ``u_lat_hist.g_bin[9].value[20]_reg`` and the SE pin of
``u_ctx_bank.decide_request[113]_reg``. Neither net was touched, and no
new cell stood within 3 um of the first. The kept wires end on the long
M2 pins of the scan flops at a point that is not one of this session's
access points. When search and repair rips up such a net in a worker
whose box holds the wire end but none of the pin's access points, the
router stops. The kept clock nets also drew 1,314 violations in the first
pass against the rails, which is what sent the router to rip them up.

The script now removes every signal wire and routes every net from its
guides, as the flow's own detailed route does. Repair still works only on
the final report's extraction, and it locks every existing cell, so no
cell that repair did not add or resize moves.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (run 022)
     - After one round
   * - cells new or resized
     -
     - 773 (772 hold buffers, 1 slew buffer)
   * - detailed route violations by pass
     -
     - 7,400, 639, 365, 3, 0
   * - detailed route time
     - 46 min 41 s (the flow's route)
     - 47 min 0 s, 54 min for the round, 11.3 GB
   * - final report hold at FF
     - +0.4 ps
     - +10.1 ps
   * - final report setup at SS
     - +200.1 ps
     - +189.7 ps
   * - sign-off hold at FF
     - -0.0038 ns, 3 endpoints
     - +0.0094 ns

.. code-block:: text

   PASS  slack        36 of 36 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 96 s
   PASS  drc          3 of 3 items passed, 645 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.1909, recorded as 0.12878 (within 0.025)
   SIGNOFF FAIL tcr_lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` fails because setup is better than run 012's recorded figure,
as it did in run 022. The clone lies outside the project's folder, so the
lock check had no locked copy to compare and did not apply.

What this leaves open
---------------------

The round re-routes the whole level, so on the top it costs a full
detailed route (about 1 h 30 min and 28 GB). It has not run on the top.
DRC's unjudged markers rose from 12,165 in 13 rule classes to 12,232 in
14, and the new class was not looked at. The round does not write
``6_final.sdc`` again, so that file keeps the flow's constraints; neither
the final report nor sign-off reads it. The copy was not recorded, and
the partition of record is still run 012's.
