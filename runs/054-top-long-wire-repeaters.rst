Top: repeaters on long two-pin nets, judged at global route
===========================================================

Run 052's top failed sign-off on one slew pin,
``u_offset_history.now_q[20]_reg/D``, at 0.384 ns against 0.32 ns at SS.
Its net is a two-pin leg from the placement buffer ``place14101`` (BUFx3)
in the south strip up 139 um, 136 um of it on M5, to the register in the
north band. Every top build has left one such leg over the limit
(``now_q[6]`` in run 046, ``now_q[11]`` before run 052's ECO round), and
an ECO round that buffers it and routes every net again leaves another.

What was read
-------------

The pins at or over 0.25 ns of slew at SS on run 052's final database,
with the final report's SPEF (scratch script in the build folder, not
committed). Apart from the partitions' static ``test_mode`` inputs, the
worst two-pin nets are legs between placement buffers, each from a BUFx2
or BUFx3:

.. code-block:: text

   pin                                 slew ns  driver                 x+y um  layers (um)
   u_offset_history.now_q[20]_reg/D    0.384    place14101 BUFx3       139.0   M5 136.0, M4 27.1
   place13551/A                        0.272    place13552 BUFx3       133.7   M4 93.2, M2 41.7
   _50638_/A                           0.269    place14463 BUFx3       131.2   M4 131.4
   place13537/A                        0.266    place13538 BUFx3       134.0   M6 132.5, M5 40.1
   _57738_/A                           0.256    place13365 BUFx2       108.8   M4 65.5, M6 29.8
   u_offset_history.now_q[18]_reg/D    0.255    place14099 BUFx3       142.8   M7 142.0, M6 22.0

Global route's repair (slew margin 25%) read every one of these legs as
within the limit. The same kind of leg ends between 0.25 and 0.38 ns
depending on the layer that the router gives it, so the class stands near
the limit in every build, and which leg crosses it changes with each
route. Placement's repair spaces its buffers up to about 140 um apart; on
run 052's global-route database 190 two-pin nets were longer than 120 um
(driver pin to load pin, x plus y) and 1,125 longer than 100 um.

Fix
---

``flow/tcr_top/long_wires.tcl``, run before global route after the
raw-trace step. Every two-pin net from a cell output to a cell input
longer than ``LONG_WIRE_LEG_UM`` = 100 um gets BUFx8 repeaters (the
raw-trace slices' cell) at equal steps along its path, so that no leg is
longer than that. The path goes up or down from the driver and then
across; where that would cross a partition, it goes across to the channel
or margin that makes it shortest first. Clock pins, port nets and the
supplies are left alone. The length follows from run 052's worst leg: the
wire's part of a slew grows with the square of the length, so a 100 um
leg keeps 52% of the 139 um leg's, under 0.26 ns even if 0.12 ns of the
0.384 ns came from the driver alone.

Trial at global route
---------------------

On a scratch copy of run 052's clock-tree database in the build folder,
with ORFS ``do-5_1_grt`` and the committed pre-global-route steps (commit
59d5382), at 4 threads (21 min 1 s, beside the release run's partition
steps):

.. list-table:: Global route with repair, against run 052
   :header-rows: 1

   * - Item
     - Run 052
     - Run 054
   * - two-pin nets split, repeaters
     - none
     - 1,180 nets, 1,206 repeaters (114 paths through a channel)
   * - legs over 125 um after legalization
     -
     - 0
   * - two-pin nets over 100 um after global route's repair
     - 1,125
     - 13
   * - two-pin nets over 120 um after global route's repair
     - 190
     - 1 (124.0 um, a buffer that the repair itself added)
   * - overflow
     - none (15.17% of the resources used)
     - none (15.24%)
   * - wire length of global route
     - 1,022,228 um
     - 1,030,855 um
   * - slew violations found by repair_design, buffers inserted
     - 355, 480 in 303 nets
     - 226, 373 in 212 nets
   * - setup endpoints found by repair_timing, worst after it
     - 312, +60.95 ps
     - 444, +60.23 ps
   * - hold endpoints found by repair_timing, worst after it
     - 87, +8.43 ps
     - 118, +8.66 ps
   * - global route step, wall time
     - 15 min 15 s at 12 threads
     - 21 min 1 s at 4 threads

An earlier form of the step, which moved a point inside a partition
sideways into the nearest channel instead of routing the path through
it, split the same 1,180 nets with 1,188 repeaters and left 32 legs over
125 um; its global route at 12 threads also had no overflow (15.29%) and
ended at +60.5 ps setup and +8.6 ps hold.

Global route's repair ends at the same slack as before, with no
overflow, and the long legs are gone before and after its repair. The
trial was not routed in detail, so its effect on the routed slew is not
measured here: the release run built from commit 59d5382 (run 055) is
the first routed top with the step.

Decided: the step stays in the top's flow (commit 59d5382).
