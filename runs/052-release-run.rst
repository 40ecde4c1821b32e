Release run of commit c611f24, completed at 5b0e38c
===================================================

A second release run was started from a clean clone of commit c611f24
with ``make signoff SIGNOFF_FLAGS=--record`` at 13:39:45 UTC. It did not
run in one piece. It was interrupted twice, and once the ECO stage was
changed, so it is not the single run from a clean clone that a release
needs:

1. At 15:57 the kernel killed the top's detailed route for want of memory
   (27 GB) at 41 minutes into the route. A scratch check beside it
   (``drt::check_drc`` of run 053 on the partition) had grown to 22 GB.
   The remaining steps were started again in the same clone with the
   steps file's commands (``scripts/run_steps.py`` on the steps not yet
   passed, logs in ``build/checks-resume``). ORFS went on from the saved
   global route, and every later heavy process outside the clone was
   marked as the first to be killed.
2. The top's ECO check found hold at -52.4 ps on 2,616 endpoints, where
   run 046 found -9.5 ps on 23. The cause is in the ECO stage and is
   described below. The round was stopped, the ECO stage was fixed at
   commit 5b0e38c (``flow/common/eco.tcl``, ``flow/tcr_top/eco.tcl`` and
   ``flow/tcr_top/config.mk``, none of which a layout stage reads), the
   clone was moved to that commit, and the steps from ``top_eco`` on ran
   again on the same routed top.
3. After the ECO round, the check-only pass found one slew pin and began
   a second round. That round would route every net again (about 80
   minutes) and end too late for a sign-off run in this session, so it
   was stopped. Sign-off and the project's own checks then ran on the
   database that the first round left.

Steps
-----

From the clone's ``build/checks*/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall         threads
   xcheck           pass     13:39:45  13:39:48        3 s    1
   mutant_proofs    pass     13:39:45  13:51:00   11 min      3
   lane_layout      pass     13:39:45  14:28:56   49 min      4
   lane_eco         pass     14:28:56  14:29:30       34 s    4   (nothing to repair)
   lane_views       pass     14:29:30  14:30:24       55 s    4
   lane_signoff     pass     14:30:24  14:43:28   13 min      3   (--record)
   lane_scan_shift  pass     14:43:28  14:44:15       47 s    1
   top_layout       FAIL     14:30:24  15:56:59   1 h 27 min  12  (route killed, out of memory)
   top_layout       pass     16:07:41  17:22:47   1 h 15 min  12  (from the saved global route)
   top_eco          stopped  17:22:47  17:46:14   23 min      12  (check at c611f24, see below)
   top_eco          stopped  17:46:38  19:21:35   1 h 35 min  12  (at 5b0e38c: round 1, then round 2 stopped)
   top_signoff      FAIL     19:21:42  20:01:11   40 min      10  (--record; electrical and slack)
   top_scan_shift   pass     19:21:42  19:32:04   10 min      1
   flat_timing      pass     19:21:42  19:37:38   16 min      4
   handoff          pass     19:37:38  19:42:29    5 min      4   (31 files)
   measures         pass     19:42:29  19:44:40    2 min      4

Without the interruptions the critical path would have taken about 51 min
to the partition's views, 2 h 7 min for the top's layout with its
detailed route alone on the cores, 1 h 36 min for one ECO round and its
check, and 40 min for sign-off: about 5 h 15 min. A second ECO round, which the flow would have run here, adds
about 1 h 20 min, beyond the six hours aimed at.

The partition rebuilt equal to the partition of record again. Its sign-off
figures are run 031's to the last digit (setup +0.18913 ns, hold
+0.006866 ns, power 42.804 mW), and it gives SIGNOFF PASS with
``--record`` (28 passed) and at the release bars (``signoff run
signoff/tcr_lane.toml --release -j 3``, 849 s, 29 passed, lock and record
compared). The ECO check of commit 5b0e38c, run on a copy of the
partition, also finds nothing to repair, with setup +0.1893 ns and hold
+0.0069 ns.

Top layout, stage by stage:

.. code-block:: text

   synthesis and floorplan   about 2 min
   placement                 15 min 33 s (global placement 11 min 18 s)
   clock tree                12 min 09 s
   global route              15 min 15 s   no overflow; 480 slew buffers in 303 nets; setup +61.0 ps after repair
                                           (margin 60); hold repair ended at +8.4 ps against its 10 ps margin
   detailed route            1 h 06 min 55 s   passes: 23,844, 3,600, 2,650, 80, 13, 11, then 2 for 37 passes, 1, 0
   final report              7 min 16 s

The detailed route ran alone on 12 threads in its second start and took
1 h 7 min, against 1 h 16 min in run 046, where scratch trials shared the
cores.

The ECO check picked the port budgets' reference pin before the SPEF
------------------------------------------------------------------------

The SDC counts every input budget from the register that
``at_mean_arrival`` finds nearest the mean clock arrival, at every loaded
corner. The ECO check read the SDC first and the final report's SPEF
after it, so the register was picked on clock wires without parasitics.
On the extraction of this build that register,
``u_merge_tree.g_leaf[6].u_queue.g_slot[0].entry_q[101]_reg/CLK``, stands
22.3 ps before the mean at FF (378.6 against 400.9 ps) and 28.6 ps before
it at SS (608.7 against 637.2 ps). Every input therefore read 22 ps worse
hold and 28 ps better setup than sign-off, and the ECO's 20 ps port guard
made hold 20 ps worse still. In run 046 the same pick happened to stand
18.7 ps after sign-off's, which the guard had been sized on.

Both readings of the routed top before the ECO round, taken in a scratch
session with the check's set-up:

.. code-block:: text

                                   SDC before SPEF, port guard   SDC after SPEF, no guard
   reference pin (core_clk)        ..g_leaf[6]..entry_q[101]     ..g_mid[2]..g_slot[1].entry_q[93]
   worst setup                     +34.87 ps                     +34.87 ps
   worst hold                      -52.44 ps                     -10.94 ps
   hold endpoints under zero       506                           5
   worst hold endpoint             u_offset_history.value_q[14]_reg/D (tbase_value[14]), in both
   hold repaired to 15 ps          2,616 endpoints, 2,375 buffers   1,865 endpoints, 1,855 buffers

Commit 5b0e38c reads the SPEF, then the SDC, then the SPEF again (the
SDC's set_load is timed wrongly until it is read again). The register
picked then stands at the mean at both corners, as sign-off's does, and
the port guard is gone.

ECO round at 5b0e38c
--------------------

.. code-block:: text

   eco: worst setup 0.0349 ns, worst hold -0.0109 ns, 10 slew pins, 0 capacitance pins
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0046] Found 1865 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1855 hold buffers.
   eco: 1858 cells new, 0 resized, 0 moved; 3696 nets on their pins and 7008 more over them, 10704 nets touched
   eco: every net routed clean after 4703 s
   passes: 24,451, 3,609, 2,717, 67, 21, 20, 20, then 2 for 37 passes, 1, 0
   eco_rounds: tcr_top round 1 repaired and routed in 5407 s
   eco: worst setup 0.0415 ns, worst hold 0.0132 ns, 1 slew pins, 0 capacitance pins
   u_offset_history.now_q[20]_reg/D      320.00  384.34  -64.34 (VIOLATED)

The slew pin is of a class that every top build has shown:
``u_offset_history.now_q[6]`` in run 046 and ``now_q[11]`` before this
round. A BUFx3 placement buffer (``place14101``) drives a 45 fF net to
the register's D pin, with 115 ps of wire delay and 357 ps of slew at SS.
The round buffers the pin it sees, and routing every net again leaves
another one. Read on the first round's database, the buffer stands in the
south strip (410.0, 13.2 um) beside the NOR2 (``_58294_``) that feeds
it, and the register in the north band (410.7, 151.5 um). The net climbs
138 um across the die, 136 um of it on M5, with no repeater. The fix, for
example keeping that logic beside its registers or a repeater on such a
net before the route, has not been made.

Sign-off and own checks on the first round's database
-----------------------------------------------------

``signoff run signoff/tcr_top.toml -j 10 --record`` (2,370 s):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_offset_history.now_q[20]_reg/D 0.3843 ns (at most 0.32)
         (the same pin in func and shift at SS, TT 0.3459 and FF 0.3255 ns)
   FAIL  slack        30 of 32 items passed
         fail pending/hold/func/FF: nothing fails under the pending row tcr_top:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row tcr_top:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL tcr_top (not signed off): 27 passed; failed: slack, electrical

Sign-off confirms the fix of commit 5b0e38c. Hold passes at every corner
and mode, +0.0086 ns at worst, and run 046's miss (``scan_in[65]``,
-0.0025 ns) is gone, so the two pending hold rows are removed. Setup is
+0.0415 ns. The ``slack`` check fails only on those two rows.
The top is not signed off, because of the one slew pin above.

.. code-block:: text

   figure                        run 046 (release 1.0)   run 052
   setup, SS                     +0.0095 ns              +0.0415 ns
   hold, FF                      -0.0025 ns (1 endpoint) +0.0086 ns
   signal slew                   clean, 0.297 ns worst   1 pin at 0.384 ns (limit 0.32)
   ir drop VDD / VSS             0.45% / 0.47%           0.51% / 0.48%
   power                         363.68 mW               363.76 mW
   wire length                   923,924 um              922,602 um
   DRC (396 of 1,980 windows), LVS, clocks, levels, goals    pass      pass

The project's own checks on the same database all pass:

- flat timing: PASS in func and shift at SS, TT and FF. Setup +0.042 ns
  at SS (top). Hold at FF is +0.007 ns inside the copies, +0.004 ns on
  crossing paths and +0.009 ns at the top.
- scan shift simulation of the top: PASS, all chains, in 622 s.
- measurements: PASS. 23,647 placed instances in the partition, 57,270 in
  the top and 246,446 in all, SLVT 5.7% of the die's cells, core_clk
  insertion at the top's registers 635.6 ps at SS (591.6 to 673.1) and
  399.5 ps at FF (368.5 to 425.1).
- hand-off views: 31 files with their manifest.

The top's ``--release`` run was not made, because the ``--record`` run
already fails on a real miss. The layout picture is
``runs/052-top-routed.png``.

Not done
--------

- A single ``make signoff`` from a clean clone of 5b0e38c. The layout
  stages of this run are those of c611f24, which that commit does not
  change. The ECO stage ran at 5b0e38c, but its second round was stopped.
- A fix for the slew class on ``u_offset_history.now_q[*]_reg/D`` (a
  138 um net from the south strip to the north band, read above).
