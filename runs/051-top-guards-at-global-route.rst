Top: the new hold guards at global route
========================================

Commit b05871a set three changes for every stage of the top's flow: the
merge tree's second-level input registers and the steer stage's
registers on the tree guard's list, the 38 ps setup figure on every
guard's pins, and a 20 ps guard on the 364 registers that the core inputs
feed (run 050). This run judged them at global route.

Set-up, in a scratch copy of the release run's clock-tree database in the
build folder, at 8 threads; none of it is committed: a
``PRE_GLOBAL_ROUTE_TCL`` that reads the committed ``func.sdc`` again (the
copy's tree stage had read the earlier one), then runs the committed
``pre_global_route.tcl``; then ORFS ``do-5_1_grt``.

.. code-block:: text

   pre_grt: func.sdc read again, 2611 tree-guarded and 364 port-guarded clock pins
   global route: no overflow (15.19% of the resources used)
   repair_design: 487 buffers in 303 nets (release run: 481 in 298)
   setup: 388 endpoints repaired, worst +60.2 ps after it (release run: 368, +60.1 ps)
   [INFO RSZ-0046] Found 1194 endpoints with hold violations.     (release run: 82)
   iteration   0: hold WNS -14.238 ps, TNS -1752.685 ps, at g_strip[0].u_strip.rst_n_reg/SI
   iteration 420: hold WNS  -7.127 ps, TNS   -67.348 ps, at u_lat_stage.u_skid.skid_data_q[21]_reg/SI
   iteration 940: hold WNS  -7.127 ps, TNS   -28.375 ps, at u_lat_stage.u_skid.skid_data_q[21]_reg/SI; stopped

The hold repair reached run 046's missed path first (the scan-in path at
the top of the list) and most endpoints within about 400 iterations, then
stayed on one port-guarded scan-in pin without moving it for over ten
minutes, as the guard on every register did in run 049. The port guard is
therefore set in the ECO stage only (``ECO_PORT_HOLD_GUARD``), where the
round repairs on the extraction. The tree guard's new registers and the
setup figures stay in every stage. Not judged: the tree guard's additions
alone at global route, and a whole top built with either.

The ECO stage's repair with the port guard, on a scratch copy of the
release run's final database (the round's repair only, at 8 threads; its
route of every net was not run):

.. code-block:: text

   eco: worst setup 0.0095 ns, worst hold -0.0111 ns, 0 slew pins, 0 capacitance pins
   eco: the round repairs hold
   [INFO RSZ-0046] Found 1119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 351 hold buffers.
   eco: timing after repair, on estimates for the changed nets
   worst slack max 9.53
   worst slack min 15.00
   eco: 1303 cells new, 0 resized, 0 moved; 2352 nets on their pins and 2432 more over them, 4784 nets touched
   repair: 125 s

On the extraction the repair does not stall, and it leaves every endpoint
at its 15 ps margin against the guards.
