Release run of commit 3e0eb45
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
3e0eb45 (the top's flow times hold out of the partitions with an early
derate of 0.81 on their clock-to-output arcs), started at 02:35:50 UTC on
29 December on the AMD EPYC machine of runs 061 and 062 (15 cores,
48 GiB). It ran in one piece, with no stop, resume or change in the clone.
Beside it ran the continuous-integration checks on a clean clone of
54754b8 (until 03:10 UTC, during the partition's layout and views) and
short simulations of the slave's unit testbench.

Steps
-----

From the clone's ``build/checks/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall          threads
   xcheck           pass     02:35:50  02:35:53        3 s     1
   mutant_proofs    pass     02:35:50  02:55:18   19 min 28 s  3
   lane_layout      pass     02:35:50  03:05:06   29 min 16 s  11
   lane_eco         pass     03:05:06  03:05:52       46 s     11  (nothing to repair)
   lane_views       pass     03:05:52  03:06:56       65 s     4   (output check at 0.81)
   top_layout       pass     03:06:56  05:25:40    2 h 19 min  15
   lane_signoff     pass     05:25:40  05:42:09   16 min 29 s  3   (--record)
   lane_scan_shift  pass     05:42:09  05:43:25       76 s     1
   top_eco          pass     05:25:40  05:47:17   21 min 36 s  12  (one round, then a check that found nothing)
   top_scan_shift   pass     05:47:17  06:04:31   17 min 14 s  1
   flat_timing      pass     05:47:17  06:10:48   23 min 32 s  4
   handoff          pass     06:10:48  06:17:19    6 min 30 s  4   (31 files)
   measures         pass     06:17:19  06:20:26    3 min 07 s  4
   top_signoff      pass     05:47:17  06:41:35   54 min 19 s  10  (--record)

   14 passed, 0 failed, 0 not run in 4 h 05 min

Partition
---------

The partition rebuilt equal to the partition of record (``5_2_route.odb``
SHA-1 a88d6e89c508..., ``6_final.odb`` d1c6f9256dfa..., as in runs 060 to
062), and its three Liberty views are byte for byte those of run 062.
The views step's output check (every output's early clock-to-output
arrival against 0.81 times its late arrival, rise and fall, at 10 fF and
1 fF) passed at every corner; the least margin is on ``scan_out[6]``,
6.9 ps at FF, 8.5 ps at TT and 9.7 ps at SS, and the early over late
ratios lie between 0.835 and 0.871. ``signoff --record`` changed no
partition row of ``runs/signoff.csv``: SIGNOFF PASS, 28 passed (setup
+0.18913 ns, hold +0.006866 ns).

Top layout
----------

With the 0.81 early derate on the partitions' arcs, the repair after clock
tree synthesis found 5,371 hold endpoints and put in 6,946 hold buffers in
670 s (run 062, without the derate: 4,364 endpoints, 5,674 buffers). The
long-wire step gave 1,312 repeaters to 1,300 nets over 100 um (93 paths
round a partition through a channel, no leg over 1.25 times its length
after legalization). Global route's repair found 264 slew violations
(329 buffers in 206 nets) and left 500 hold endpoints under its 10 ps
margin (RSZ-0064), one buffer put in. Detailed route: 26,559 violations
after pass 0, 4,231 after pass 1, then 3,214, 136, 10, 1, 1 and none.

The ECO check before the round read setup +0.0067 ns and hold -0.0079 ns
at FF, with 19 slew pins, all on the loads of ``net11838``, a net of 83
loads, which the round cut into four groups behind repeaters. The round
put in 15 cells and touched 106 nets; the held route of those nets was
clean after 801 s (766 s of it the detailed route), so no net was routed
again. The check after the round found nothing to repair: setup
+0.0067 ns, hold +0.0052 ns at FF, no slew or capacitance pin (154 s).
The stage took 21 min 36 s, against 2 h 00 min in run 062.

Sign-off and own checks
-----------------------

From the sign-off reports and the steps' logs:

.. code-block:: text

   tcr_lane  signoff --record    SIGNOFF PASS, 28 passed
   tcr_lane  signoff --release   SIGNOFF PASS, 29 passed (-j 2, 14:37 to 15:05 UTC, lock and record compared)
   tcr_top   signoff --record    SIGNOFF PASS, 29 passed
   tcr_top   signoff --release   SIGNOFF PASS, 30 passed (-j 10, 14:37 to 15:29 UTC, lock and record compared)
   flat timing                   PASS   func SS setup +0.007 ns, hold +0.011 ns;
                                        FF hold +0.005 ns in func and shift
   top scan shift                PASS   82 chains, 45,176 scan flops, none over 700
   lane scan shift               PASS
   measures                      PASS   58,499 top and 247,675 in all without fill, decap and taps
                                        (241,000 +/- 10%)
   hand-off views                PASS   31 files
   mutant proofs                 PASS

The top's figures: setup in func +0.006715 ns at SS (``band_rst_n_reg``
to the clock gate of ``g_lookup[7]``), hold +0.005145 ns at FF (``raw_in[13]``
to ``u_raw_pipe.stage1_q[13]_reg/D``; +0.0103 ns at TT, +0.0136 ns at SS),
worst slew 0.3035 ns at FF against 0.32 ns, power 364.05 mW, ir 0.46% VDD
and 0.52% VSS, wire 926,814 um; DRC (396 of 1,980 windows, 486,863
unjudged markers in 17 stock-block rules), LVS, electrical, clocks
(port registers within 42.9 ps of the mean at SS), crossings, levels and
goals pass. The top's mutant check lists the two survivors that
``make formal`` proves equivalent.

Flat timing by class
--------------------

Flat timing links every partition's netlist and extraction into the top.
Its classes at FF in func, from ``build/flat/tcr_top/func_FF/groups.rpt``
of this run and of run 062:

.. code-block:: text

   class     check   run 062    run 063
   inside    hold    +0.007     +0.007
   crossing  hold    -0.003     +0.013
   top       hold    +0.004     +0.005
   inside    setup   +0.699     +0.699
   crossing  setup   +0.515     +0.514
   top       setup   +0.248     +0.271

The worst crossing endpoint in hold is now from the top into a partition
(``g_lookup[6].u_lookup.lk_desc[81]_reg`` into
``g_lane[6].u_lane/u_ctx_bank.g_queue[3].entry[61]_reg``); run 062's class from
``g_lane[2]``'s record register into ``u_rec_collect.g_bank[2]`` is no
longer the worst. The flat setup of the whole die at SS is +0.007 ns, as
thin as the top's sign-off figure.

Release
-------

Commit 2cd7943 carries this run's top figures in ``runs/signoff.csv`` and
an empty ``signoff/pending``; it differs from 3e0eb45 in those two files,
the slave's unit testbench (54754b8) and the hand-off script's manifest
(488156e), none of them a layout input. The clone was brought to 2cd7943
and, on the run's build, ``make release``'s two commands ran with
``-j 2`` and ``-j 10`` side by side, and ``make -j2 handoff
HANDOFF_THREADS=2`` wrote the hand-off views again, so that their
manifest names 2cd7943 and lists the partition's output checks:
34 files (18 for the partition, its three output checks among them,
15 for the top and the kit set-up script), the top's in 520 s at 2
threads beside the two sign-off runs.

Figures
-------

Row 063 of ``runs/runs.csv``. The layout picture is
``runs/063-top-routed.png``. ``runs/signoff.csv`` carries this run's
figures at both levels, since both passed sign-off with ``--record``.
