Release run of commit 39499a0
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
39499a0, started at 03:56:57 UTC on 27 December, at the steps file's
pinned thread counts. Commit 39499a0 has release 1.1's layout inputs
(those of commit 59d5382, run 055) and the ``signoff/pending`` of commit
0e0e4cb, which no longer carries the stale slew rows that stopped run
055's top sign-off step. The run went in one piece, without a stop,
resume or change, and is the first ``make signoff`` from a clean clone
that ended in SIGNOFF PASS at both levels by itself.

Beside it ran the ECO trials of run 057 (3 threads each, up to 14.5 GB,
scratch folders), a ``signoff`` run restricted to some checks on one of
their databases, and the continuous integration run of commit b5816a5.
They slowed the top's detailed route and its ECO route of every net
(see the wall times), but at fixed thread counts changed no result: the
router's violation counts pass by pass, and every figure below, equal
run 055's.

Steps
-----

From the clone's ``build/checks/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall          threads
   xcheck           pass     03:56:57  03:57:00        3 s     1
   mutant_proofs    pass     03:56:57  04:11:39   14 min 42 s  3
   lane_layout      pass     03:56:57  04:50:48   53 min 51 s  4
   lane_eco         pass     04:50:48  04:51:33       45 s     4   (nothing to repair)
   lane_views       pass     04:51:33  04:52:29       56 s     4
   lane_signoff     pass     04:52:29  05:05:58   13 min 29 s  3   (--record)
   lane_scan_shift  pass     05:05:58  05:06:54       56 s     1
   top_layout       pass     04:52:29  07:19:59   2 h 27 min   12
   top_eco          pass     07:19:59  09:03:40   1 h 43 min   12  (one round, then a check that found nothing)
   top_signoff      pass     09:03:40  09:55:13   51 min 33 s  10  (--record)
   top_scan_shift   pass     09:03:40  09:18:32   14 min 52 s  1
   flat_timing      pass     09:03:40  09:25:17   21 min 37 s  4
   handoff          pass     09:25:17  09:32:05    6 min 48 s  4   (31 files)
   measures         pass     09:32:05  09:34:55    2 min 50 s  4

   run_steps: 14 passed, 0 failed, 0 not run in 5 h 58 min

The partition rebuilt equal to the partition of record once more: setup
+0.189135 ns, hold +0.006866 ns, 42.804 mW, 23,641 placed cells, SIGNOFF
PASS with ``--record`` (28 passed). Its run at the release bars
(``signoff run signoff/tcr_lane.toml --release -j 2``, by hand at 05:07
beside the top's placement) gave SIGNOFF PASS (29 passed, lock and record
compared).

The top's detailed route repeated run 055's pass by pass (26,346, 4,201,
3,089, 77, 12, 11, 11, then 2 for 37 passes, 1, 0) in 1 h 25 min against
1 h 10 min, the difference being the trials beside it.

The critical path was the partition (55 min to its views), the top's
layout (2 h 27 min), its ECO round and check (1 h 43 min) and the top's
sign-off (52 min): 5 h 58 min, just within the six hours aimed at. Run
055, the same build with nothing heavy beside its routes, needed about
5 h 0 min; the difference lies in the top's detailed route (+15 min), its
ECO route of every net (5,170 s against about 71 min), and the top's
sign-off (+12 min), which ran beside the trials of run 057 and the
continuous integration run.

ECO
---

As in run 055 to the digit: the check found setup +0.0368 ns, hold
-0.0027 ns at FF and 79 slew pins; round 1 (6,075 s) put 5 buffers on the
slew nets and 1,842 hold buffers (1,847 cells, 10,928 nets touched) and
routed every net again (5,170 s, peak 27.1 GB); the check after it
(146 s) found setup +0.0375 ns, hold +0.0088 ns, no slew or capacitance
pin, and nothing to repair. The top's final database is bit for bit run
055's (SHA-256 of ``6_final.odb`` b832cf77...; its layout picture is
``runs/055-top-routed.png``).

Sign-off and own checks
-----------------------

.. code-block:: text

   tcr_lane  signoff --record   SIGNOFF PASS, 28 passed (setup +0.189135 ns, hold +0.006866 ns)
   tcr_lane  signoff --release  SIGNOFF PASS, 29 passed (by hand, lock and record compared)
   tcr_top   signoff --record   SIGNOFF PASS, 29 passed: setup +0.037547 ns, hold +0.008778 ns,
                                power 363.94 mW, ir 0.504%, wire 928,171 um, 58,316 placed cells;
                                drc 3 of 3 items (3,084 s), lvs, electrical, slack, clocks, levels
   flat timing               PASS   func SS setup +0.038 ns; hold +0.007 ns at FF; shift at every corner
   top scan shift            PASS   no chain over 700 (892 s)
   lane scan shift           PASS
   measures                  PASS   247,492 instances in all (241,000 +/- 10%), SLVT 5.8% of the die
   hand-off views            PASS   31 files
   mutant proofs             PASS

``signoff --record`` wrote ``runs/signoff.csv`` with the same figures as
run 055's rows, so the file is unchanged. The top's run at the release
bars was not repeated on this build; on run 055's identical build it gave
SIGNOFF PASS (30 passed).
