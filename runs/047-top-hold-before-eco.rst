Top hold before the ECO round
=============================

Run 041's ECO round found hold at -0.0034 ns on run 039's routed top and
repaired every endpoint under its 15 ps margin (1,956 endpoints, 1,937
BUFx2 cells), which touched 11,242 nets. This run reads which endpoints
missed, on the same database.

Run 039's ``5_route.odb`` (the routed top before any round) was copied to
a scratch folder in the build directory and given the final report
(``make do-6_report`` at 4 threads, 470 s, 5.4 GB). A scratch STA script
then timed ``6_final.odb`` as ``flow/tcr_top/eco.tcl`` and
``flow/common/eco.tcl`` do before a round: the flow's hold guards taken
off, ``func.sdc`` read again without them, the final report's SPEF read
for each corner, propagated clocks. It listed every endpoint under 8 ps at
the fast corner. Nothing of this is in the flow; the script is not
committed.

.. code-block:: text

   worst slack min -3.43
   hold violators: 1
   u_steer.bank_q[0]_reg/D (SDFHx1_ASAP7_75t_L)  432.82  429.39   -3.43 (VIOLATED)

The one miss:

.. code-block:: text

   Startpoint: u_merge_tree.g_top[1].u_queue.head[2]_reg
   Endpoint: u_steer.bank_q[0]_reg
                     343.7959  343.7959   clock network delay (propagated)
   ...
                               429.3941   data arrival time
                     432.6048  432.6048   clock network delay (propagated)
                       8.0000  440.6048   clock uncertainty
                     -12.4137  428.1911   clock reconvergence pessimism
                       4.6311  432.8222   library hold time
                                -3.4281   slack (VIOLATED)

The steer stage's register is clocked 88.8 ps after the tree root's
queue, the same kind of pair as the merge tree's capture registers of run
032, but ``u_steer`` was not on the list of registers that the flow
repairs against ``TREE_HOLD_GUARD``. It was repaired to the flow's 10 ps
margin at global route and lost at least 13.4 ps once routed.

The 58 endpoints under 8 ps, by register group (bits folded):

.. code-block:: text

   22 g_lookup[*].u_lookup.desc[*]_reg/D     (guarded; 1.73 to 7.97 ps, all in g_lookup[0])
    7 g_lane[*].u_lane/cfg_timeout[*]        (into the partitions)
    4 u_ord_stage.adjusted[*]_reg/D
    3 ord_count[*]_reg/SI
    2 u_steer.bank_q[*]_reg/D                (-3.43 and 7.41 ps)
    1 u_steer.lookup_q_reg/D                 (5.12 ps)
   19 more groups with one or two endpoints each (shift inputs, scan-in pins)

The guarded ``g_lookup[0].desc`` endpoints ended 1.7 ps and more above
zero: repaired to 25 ps (10 ps margin and the 15 ps guard), they lost up
to 23.3 ps, inside the 14.6 to 24.9 ps that run 032 measured.

Fix, in the flow after this run: ``u_steer.bank_q[*]`` and
``u_steer.lookup_q`` join the guarded capture registers in
``flow/tcr_top/func.sdc``. No top has been built with it. The release run
of ``make signoff`` (run 046) was started before it, at commit 4fefcf5.

Not done: the guard itself stays at 15 ps, which leaves 1.7 ps on the
worst guarded endpoint here; the clock wire estimate that causes the loss
(run 032) was not corrected.
