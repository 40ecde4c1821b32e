Release run of commit e7ccb31
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
e7ccb31 (the request to ``core_clk`` cut by ``hresetn`` only outside
``test_mode``, for run 061's shift-mode miss), started at 15:18:31 UTC on
28 December on the AMD EPYC machine of run 061 (15 cores, 48 GiB). It ran
in one piece, with no stop, resume or change in the clone. Beside it ran
the top's function checks on the tree (3 threads, during the partition's
layout and the top's placement), the continuous-integration checks on a
clean clone of fe2682c (during the top's ECO round) and the partition's
``signoff --release`` (2 threads, by hand, during the top's ECO round).

Steps
-----

From the clone's ``build/checks/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall          threads
   xcheck           pass     15:18:31  15:18:35        4 s     1
   mutant_proofs    pass     15:18:31  15:44:43   26 min 12 s  3
   lane_layout      pass     15:18:31  15:48:44   30 min 13 s  11
   lane_eco         pass     15:48:44  15:49:37       53 s     11  (nothing to repair)
   lane_views       pass     15:49:37  15:50:55       78 s     4
   top_layout       pass     15:50:55  18:24:57    2 h 34 min  15
   lane_signoff     pass     18:24:57  18:43:15   18 min 18 s  3   (--record)
   lane_scan_shift  pass     18:43:15  18:44:45       90 s     1
   top_eco          pass     18:24:57  20:25:19    2 h 00 min  12  (one round, then a check that found nothing)
   top_scan_shift   pass     20:25:19  20:39:25   14 min 06 s  1
   flat_timing      FAIL     20:25:19  20:45:14   19 min 55 s  4
   handoff          pass     20:45:14  20:51:24    6 min 09 s  4   (31 files)
   measures         pass     20:51:24  20:54:10    2 min 46 s  4
   top_signoff      pass     20:25:19  21:11:54   46 min 35 s  10  (--record)

   13 passed, 1 failed, 0 not run in 5 h 53 min

Partition
---------

The partition rebuilt equal to the partition of record (``5_2_route.odb``
SHA-1 a88d6e89c508..., ``6_final.odb`` d1c6f9256dfa..., as in runs 060
and 061). ``signoff --record`` changed no partition row of
``runs/signoff.csv``: SIGNOFF PASS, 28 passed (setup +0.18913 ns, hold
+0.006866 ns). The partition's ``signoff run signoff/tcr_lane.toml
--release -j 2`` (the first line of ``make release``) gave SIGNOFF PASS,
29 passed.

Top layout
----------

The long-wire step gave 1,312 repeaters to 1,300 nets over 100 um (93 paths
round a partition through a channel, no leg over 1.25 times its length
after legalization). Global route's repair found 261 slew violations
(337 buffers in 208 nets) and left some hold endpoints under its margin
(RSZ-0064). Detailed route: 26,482 violations after pass 0, 4,205 after
pass 1, then 3,182, 160, 9, 3, 3 and none.

The ECO check before the round read setup +0.0217 ns and hold -0.0101 ns
at FF, with 65 slew pins: the high-fanout class of runs 055 to 058 came
back on ``net11802``, 108 loads, which the round cut into five groups
behind BUFx8 repeaters. The round put in 18 cells (the 5 repeaters and 13
hold buffers) and touched 146 nets. Its held route left 4 violations
after 1,143 s, all on M2 at (234.20, 156.40) um between nets ``_01862_``
and ``_01863_`` (one metal spacing and three end-of-line keep-out
markers), so the stage fell back as scripted and routed all 58,668 signal
nets again.

After the route of every net (5,509 s, 26,477 violations after pass 0,
none at the end) the check found nothing to repair: setup +0.0254 ns,
hold +0.0040 ns at FF, no slew or capacitance pin (156 s). The stage
took 2 h 00 min of the run's 5 h 53 min, against 17 min 23 s in run 061,
where the held route of 50 nets was clean. Why the held route could not
clear one spacing marker between two nets was not read in this run.

Sign-off and own checks
-----------------------

From the sign-off reports and the steps' logs:

.. code-block:: text

   tcr_lane  signoff --record    SIGNOFF PASS, 28 passed
   tcr_lane  signoff --release   SIGNOFF PASS, 29 passed (by hand)
   tcr_top   signoff --record    SIGNOFF PASS, 29 passed
   tcr_top   signoff --release   SIGNOFF PASS, 30 passed (by hand, -j 10, lock and record compared)
   flat timing                   FAIL   setup met at every mode and corner (+0.025 ns func SS);
                                        hold at FF -0.003 ns in func and shift, 9 crossing endpoints
   top scan shift                PASS
   lane scan shift               PASS
   measures                      PASS   56,850 top and 246,026 in all without fill, decap and taps
                                        (241,000 +/- 10%)
   hand-off views                PASS   31 files
   mutant proofs                 PASS

The top's figures: setup in func +0.025395 ns at SS, hold +0.004045 ns at
FF (+0.0116 ns at TT, +0.0138 ns at SS), worst slew 0.292 ns at SS against
0.32 ns, power 364.02 mW, ir 0.48% VDD and 0.52% VSS, wire 924,629 um;
DRC (396 of 1,980 windows, 483,672 unjudged markers in 17 stock-block
rules), LVS, electrical, clocks, crossings, levels and goals pass. The
shift-mode path of run 061 from ``hresetn`` into
``u_core_regs.u_req_sync.meta_reg/D`` is gone: ``slack`` passes all 30
items.

The top's mutant check in this run lists three survivors: the two proved
equivalent by ``make formal`` and ``test_mode`` stuck at 0 in the new
request cut. The testbench of commit 35e2e21 (not in this clone) kills
that third mutant; the top's function checks on that tree pass with the
first two survivors only.

The one failure
---------------

Flat timing (the project's own check, every partition's netlist and
extraction linked into the top) fails hold at FF in func and shift on 9
endpoints of one class, the crossing from partition 2's record register
into the top's record collector::

   g_lane[2].u_lane/rec_data[42]_reg -> u_rec_collect.g_bank[2].data_q[42]_reg/D
   slack -0.0028 ns (worst), then [35] -0.0022, [37] -0.0019, [40] -0.0018, [46] -0.0015 ...

Sign-off times the same paths through the partition's Liberty views and
passes them; the ECO check reads the same views. So neither the round nor
sign-off could see the miss, and it was not repaired in this run. In runs
055 and 058 the crossing class kept +0.010 ns at FF. The other classes
pass: inside the copies +0.007 ns, the top's own paths +0.004 ns.

The top's ``signoff run signoff/tcr_top.toml --release -j 10`` (the
second line of ``make release``) ran by hand on the same build from 21:13
to 21:58 UTC. Not done: a repair of the flat-timing miss.

Figures
-------

Row 062 of ``runs/runs.csv``. The layout picture is
``runs/062-top-routed.png``. ``runs/signoff.csv`` carries this run's
figures at both levels, since both passed sign-off with ``--record``.
