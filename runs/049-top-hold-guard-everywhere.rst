Top hold guard on every register, at global route only
======================================================

Each top built so far has left a few hold misses at FF before its ECO
round, each time in a different group of the top's own registers: the
merge tree's ``g_mid`` queues, ``g_lookup`` and ``u_ord_stage`` in run
030 (guarded since, run 032), ``u_steer.bank_q[0]`` at -3.4 ps in run 039
(run 047), and ``u_merge_tree.g_level2[0].u_node.left_entry[*]`` at down
to -9.5 ps on 23 endpoints in the release run's top (run 046, launched
from ``g_level1[0].u_node.out_entry``, launch clock 367.6 ps, capture
452.4 ps). Any of them makes the ECO round repair every endpoint under
its 15 ps margin (about 2,000 cells) and route every net again. This run
tried the guard on every register of the top instead of on listed groups,
at global route only, where estimates are close enough for hold repair
(the tree stage's estimates were not: run 033's first attempt).

Set-up, in a scratch copy of the release run's clock-tree database in the
build folder, at 3 threads beside the release run's ECO route; none of it
is committed: a copy of the top's ``PRE_GLOBAL_ROUTE_TCL`` that runs the
raw-trace and strip steps as the flow does, then sets
``8 + TREE_HOLD_GUARD`` = 23 ps of hold uncertainty on all 11,664
register clock pins of the top and the partition guard again on the
partitions' clock pins; then ORFS ``do-5_1_grt``.

.. code-block:: text

   setup repair: 112 endpoints, worst +60.5 ps after it (the release run's global route: 368, +60.1 ps)
   [INFO RSZ-0046] Found 8591 endpoints with hold violations.
   iteration    0: hold WNS -9.325 ps, TNS -3839.256 ps (against the 10 ps margin)
   iteration 1990: hold WNS -3.196 ps, TNS -6.882 ps, area +0.1%
   iteration 3110: hold WNS -3.196 ps, TNS -6.882 ps, area +0.2%; stopped after 18 minutes of hold repair

Most of the 8,591 endpoints are scan-in pins (``SI``) of the merge tree's
queues, which the clock-pin guard covers along with the data pins. The
repair reached the target on all but a few endpoints in about 2,000
iterations, then kept adding buffers for over ten minutes without moving
the worst one (``u_merge_tree.g_leaf[4].u_queue.g_slot[0].entry_q[115]_reg/SI``).
Global route in the release run took 18 minutes in all; this one would
not have finished near that, so the guard on every register was not
taken into the flow.

Next, not done: a guard on the data pins only (the misses of runs 030,
039 and 046 were all on ``D``), or the clock-wire estimate of the gated
branches corrected at its cause (run 032).
