Release run of commit 59d5382
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
59d5382 (the long-wire repeater step of run 054 on top of the ECO check's
fix of commit 5b0e38c), started at 21:31:31 UTC on 26 December, at the
steps file's pinned thread counts, with nothing else heavy on the
machine while the top's detailed routes ran. It ran in one piece, without
a stop, resume or change. The continuous integration run of the same
commit (17 min, 9 passed) and the global-route trial of run 054 (4
threads) ran beside the partition's layout in its first hour.

Steps
-----

From the clone's ``build/checks/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall         threads
   xcheck           pass     21:31:31  21:31:34        3 s    1
   mutant_proofs    pass     21:31:31  21:43:25   11 min 54 s 3
   lane_layout      pass     21:31:31  22:20:53   49 min 22 s 4
   lane_eco         pass     22:20:53  22:21:38       46 s    4   (nothing to repair)
   lane_views       pass     22:21:38  22:22:36       58 s    4
   lane_signoff     pass     22:22:36  22:34:48   12 min 12 s 3   (--record)
   lane_scan_shift  pass     22:34:48  22:35:26       38 s    1
   top_layout       pass     22:22:36  00:25:57   2 h 03 min  12
   top_eco          pass     00:25:57  01:50:47   1 h 25 min  12  (one round, then a check that found nothing)
   top_signoff      stopped  01:50:47  01:59:58    9 min      10  (--record; electrical failed on stale pending rows)
   top_scan_shift   pass     01:50:47  02:01:09   10 min 22 s 1
   flat_timing      pass     01:50:47  02:07:06   16 min 18 s 4
   measures         pass     01:59:58  02:02:24    2 min 26 s 4
   handoff          pass     01:59:58  02:05:07    5 min 09 s 4   (31 files)
   top sign-off     pass     02:00:07  02:40:09   40 min      10  (by hand, --record, at 0e0e4cb)
   top release      pass     02:40:11  03:13:19   33 min      14  (by hand, --release, at 0e0e4cb)

The critical path was the partition (51 min to its views), the top's
layout (2 h 3 min), its ECO round and check (1 h 25 min) and the top's
sign-off (40 min): about 5 h 0 min, within the six hours aimed at.

The partition rebuilt equal to the partition of record once more: setup
+0.18913 ns, hold +0.006866 ns, power 42.804 mW, SIGNOFF PASS with
``--record`` (28 passed). Its release-bar run (``signoff run
signoff/tcr_lane.toml --release -j 3``) was started by hand at 01:08,
beside the top's ECO route, and gave SIGNOFF PASS (29 passed, lock and
record compared).

Top layout, stage by stage:

.. code-block:: text

   synthesis and floorplan   about 2 min
   placement                 13 min 22 s (global placement 9 min 35 s)
   clock tree                10 min 20 s
   global route              14 min 45 s   long_wires: 1,180 two-pin nets over 100 um, 1,206 BUFx8
                                           (114 paths through a channel), no leg over 125 um after
                                           legalization; no overflow (15.24% used); repair_design 226
                                           slew violations, 306 buffers in 185 nets; setup +60.2 ps
                                           after repair (margin 60); hold +8.7 ps (margin 10)
   detailed route            1 h 13 min 29 s   passes: 26,346, 4,201, 3,089, 77, 12, 11, 11,
                                               then 2 for 37 passes, 1, 0
   final report and GDS      8 min 42 s

The placement and the clock tree equal run 052's (global route's wire
length before repair is the same as on run 052's tree database in run
054), so the differences to run 052 start at the long-wire step.

ECO
---

The check on the routed top, on the final report's extraction:

.. code-block:: text

   eco: worst setup 0.0368 ns, worst hold -0.0027 ns, 79 slew pins, 0 capacitance pins

The worst hold endpoint is ``g_strip[0].u_strip.rst_n_reg/SI``, the
endpoint of release 1.0's miss, 2.7 ps under zero here. Of the 79 slew
pins, 78 are loads of three high-fanout nets from BUFx10 placement
buffers, read on a copy of the database with the final report's SPEF
(scratch script, not committed): ``place13167`` (100 loads, 51 pins over
the limit, worst 0.367 ns at SS), ``place11212`` (16 pins) and
``place11247`` (11 pins). No pin of a two-pin net is over the limit: the
class of runs 046 and 052 (``now_q`` legs from placement buffers) did not
come back. The high-fanout nets are another class. In run 052's final
database ``place11247``'s loads ended at up to 0.27 ns, and the other two
drivers had no pin over 0.25 ns; here global route's repair buffered
fewer nets (306 buffers in 185 nets, against 480 in 303 in run 052). How
these three nets were repaired at global route in each run was not read.

Round 1 (4,971 s): repair_design found the 5 nets over the limit and put
5 buffers on them, hold repair took 1,845 endpoints to the 15 ps margin
with 1,842 buffers, 1,847 cells in all, legalized with every other cell
locked (largest move 3.1 um); 10,928 nets touched, every net routed again
in about 71 min (26,486, 4,340, 3,201, 102, 3, 3, then 2 for 37 passes,
1, 0), then the final report and GDS again. The check-only pass after it (119 s):

.. code-block:: text

   eco: worst setup 0.0375 ns, worst hold 0.0088 ns, 0 slew pins, 0 capacitance pins
   eco_rounds: tcr_top round 2 found nothing to repair after 119 s

Sign-off of the top
-------------------

The top's sign-off step (``signoff run signoff/tcr_top.toml -j 10
--record``) failed its electrical check on six items:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail pending/slew/func/SS: nothing fails under the pending row tcr_top:electrical:slew/func/SS: remove the row
         (the same for func TT and FF and shift SS, TT and FF)

These were the rows that ``signoff/pending`` carried at commit 59d5382
for run 052's slew pin. Nothing failed under them: every slew item passed.
The step was stopped 9 minutes in; the rows were removed at commit
0e0e4cb, which changes only ``signoff/pending``, the runs table and run
054's record, so no layout input; the clone was moved to it; and the top's
sign-off ran by hand on the same build. The steps after it (flat timing,
measurements, hand-off views) ran on the same build, partly before and
partly after the move; the hand-off views were written again at 0e0e4cb,
so that their manifest names one commit (31 files).

.. code-block:: text

   signoff run signoff/tcr_top.toml -j 10 --record   (02:00:07 to 02:40:09)
   PASS  electrical   13 of 13 items   slew: 0 pins over; worst place12801/A 0.2868 ns at SS,
                                       _54671_/A 0.2874 ns at FF (at most 0.32)
   PASS  slack        30 of 30 items   setup +0.037547 ns at SS (u_merge_tree.g_leaf[4].u_queue.head[44]
                                       to g_leaf[5].u_queue.head[126]); hold +0.008778 ns at FF
                                       (u_merge_tree.g_leaf[4].u_queue.head[27] to head[91]_reg/SI),
                                       +0.020515 at TT, +0.033615 at SS; func and shift alike
   PASS  clocks       16 of 16 items   core_clk port registers within 29.1 ps of the mean at SS
   PASS  ir           drop 0.50443% VDD (3.53 mV), 0.46743% VSS (3.27 mV), at most 2.5%
   PASS  drc          3 of 3 items (deck on 396 of 1,980 windows; markers in 18 stock-block rules)
   PASS  lvs, power (363.9 mW at TT), levels, goals and every other check
   SIGNOFF PASS tcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on the same build:

.. code-block:: text

   flat timing      PASS   func SS setup +0.038 ns; FF hold +0.007 ns (inside +0.007, crossing +0.010,
                           top +0.009); shift passes at every corner
   top scan shift   PASS   45,176 stages for 45,176 scan flops, no chain over 700 (622 s)
   measures         PASS   58,316 top instances (54,000 +/- 10%), 247,492 in all (241,000 +/- 10%),
                           SLVT 3.8% top, 5.8% die; channels 11.988 um; core_clk insertion 633.6 ps at SS
   hand-off views   PASS   31 files

The top's run at the release bars (``signoff run signoff/tcr_top.toml
--release -j 14``, by hand on the same build at 0e0e4cb, 1988 s) gave
SIGNOFF PASS (30 passed, lock and record compared).
