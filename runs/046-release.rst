Release run: make signoff from a clean clone of 4fefcf5
=======================================================

Release 1.0 was built and judged at commit 4fefcf5:

.. code-block:: text

   git clone /work/main /var/cache/release-4fefcf5
   cd /var/cache/release-4fefcf5
   make signoff SIGNOFF_FLAGS="--release --record"      # started 06:31:52 UTC

``signoff`` refuses ``--release`` and ``--record`` in one run ("CI and
releases compare figures with the record; write it in a run of your
own"), so both sign-off steps of ``make signoff`` ended within a second
with SIGNOFF ERROR and every other step ran as planned. The two sign-off
runs of each level were then started by hand on the same build, with the
commands of the steps file: first ``--record`` (the build's figures of
record, written to the clone's ``runs/signoff.csv``), then ``--release``
in a folder of its own (``build/signoff/release_NAME``), which compares
its figures with that record. ``make release`` (added after this run)
runs the second pair.

The clone stands outside the project's usual parent folder, so the first
partition run (``--record``) found no locked limits to compare (``lock``
not applicable); the locked folder was then linked beside the clone, and
``signoff lock`` and every later run compared both locked files.

Three scratch trials ran beside the release run on cores that the
scheduler had left free: run 048 (3 threads, 08:08 to 08:42, beside the
top's detailed route, which took 75.7 minutes against 64.4 in run 039),
run 049 (3 threads, 09:38 to 10:30, beside the ECO round's route) and CI
on a clean clone of 93ff95e (at the lowest priority, beside the ECO
route). They shared cores with the release run's critical path and made
it longer than it would have been alone.

make signoff
------------

``build/checks/steps.tsv`` of the clone:

.. code-block:: text

   step             result   start      end        wall       threads
   xcheck           pass     06:31:52   06:31:54        3 s   1
   mutant_proofs    pass     06:31:52   06:42:58   11 min     3
   lane_layout      pass     06:31:52   07:20:08   48 min     4
   lane_eco         pass     07:20:08   07:20:42       34 s   4   (nothing to repair)
   lane_views       pass     07:20:42   07:21:36       54 s   4
   lane_signoff     FAIL     07:21:36   07:21:36        1 s   3   (SIGNOFF ERROR on the flags)
   lane_scan_shift  pass     07:21:36   07:22:25       49 s   1
   top_layout       pass     07:21:36   09:31:55   2 h 10 min 12
   top_eco          pass     09:31:55   10:53:59   1 h 22 min 12  (one round, then a clean check)
   top_signoff      FAIL     10:53:59   10:54:00        1 s   10  (SIGNOFF ERROR on the flags)
   measures         pass     10:54:00   10:56:25    2 min     4
   handoff          pass     10:54:00   10:59:13    5 min     4
   top_scan_shift   pass     10:53:59   11:04:59   11 min     1
   flat_timing      pass     10:53:59   11:10:40   17 min     4
   12 passed, 2 failed, 0 not run in 4 h 38 min

With the sign-off steps run as the steps file plans them, the top's
after ``top_eco`` (its ``--record`` run below took 42 min), ``make
signoff`` would have ended at about 5 h 5 min; the record and release
runs by hand came after it (see below).

The partition rebuilt from the clean clone equals the partition of
record: its sign-off figures are run 031's to the last digit (setup
+0.18913 ns, hold +0.006866 ns, power 42.804 mW, wire length 1.4393e+05 um).

Top layout, stage by stage (``build/flow/tcr_top/logs``):

.. code-block:: text

   synthesis and floorplan      about 3 min
   placement                    14 min 28 s (global placement 9 min 57 s)
   clock tree                   10 min 37 s
   global route                 18 min 08 s   no overflow; 481 slew buffers in 298 nets; setup +60.1 ps after repair (margin 60); 62 hold buffers
   detailed route               1 h 15 min 42 s  passes: 16,316, 2,844, 2,124, 46, 7, 6, 6, 2, 0 violations; peak 26.1 GB
   final report                 7 min 55 s

The raw-trace step put 864 repeaters on the slices (489 repair buffers
removed) and the strip step took 80% of M2 off the south strip, as in the
flow of commit 4fefcf5.

Top ECO round
-------------

``scripts/eco_rounds.sh tcr_top 2 NUM_CORES=12``. The round's check on
the final report's extraction, before any repair:

.. code-block:: text

   eco: worst setup 0.0117 ns, worst hold -0.0095 ns, 1 slew pins, 0 capacitance pins
   u_offset_history.now_q[6]_reg/D       320.00  367.64  -47.64 (VIOLATED)
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
   [INFO RSZ-0046] Found 2089 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 396 hold buffers.
   eco: 2017 cells new, 0 resized, 0 moved; 3995 nets on their pins and 7615 more over them, 11610 nets touched
   eco: the route of every net took 4130.91 s, peak memory 26330576 KB
   passes: 16,547, 2,780, 2,235, 44, 5, 5, 2, 0 violations
   eco_rounds: tcr_top round 1 repaired and routed in 4841 s
   eco: worst setup 0.0095 ns, worst hold 0.0089 ns, 0 slew pins, 0 capacitance pins
   eco: nothing to repair, no round
   eco_rounds: tcr_top round 2 found nothing to repair after 83 s

The hold misses before the round were all on the merge tree's second
level: 23 endpoints of ``u_merge_tree.g_level2[0].u_node.left_entry[*]``,
down to -9.47 ps, launched from ``g_level1[0].u_node.out_entry`` (launch
clock 367.6 ps, capture 452.4 ps at FF). They were timed on a copy of the
final database before the round, as the ECO check times it. Those
registers were not on the flow's guarded list; they are since commit
93ff95e. The slew pin was the end of a 44 fF net from a BUFx3 placement
buffer (``place14095``) to ``u_offset_history.now_q[6]_reg/D``; repair
buffered it, and no pin was over the limit after the round.

Own checks on the routed databases
----------------------------------

- flat timing: PASS in func and shift at SS, TT and FF. Setup +0.010 ns
  at SS (top), hold at FF +0.007 ns inside the copies, +0.007 ns crossing,
  +0.005 ns top.
- scan shift simulation: PASS at both levels (the top's 82 chains in
  660 s; chains of at most 700 flops).
- measurements: PASS. 23,647 placed instances in the partition, 57,324
  in the top, 246,500 in all (241,000 planned, +17.4% on the first
  estimate of 210,000); SLVT 6.4% of the partition's cells and 3.3% of
  the top's; channels 11.988 um; core_clk insertion at the top's
  registers 638.3 ps at SS (595.5 to 671.6) and 401.3 ps at FF (371.0 to
  424.8).
- hand-off views: 31 files with their manifest in 313 s.
- mutant proofs (``make formal``): PASS in 11 min.
- four-state reset check: PASS.

Sign-off
--------

``tcr_lane``, on the clone's build:

.. code-block:: text

   signoff run signoff/tcr_lane.toml -j 3 --record --out build/signoff/tcr_lane      774 s
   SIGNOFF PASS tcr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/tcr_lane.toml --release -j 3 --out build/signoff/release_tcr_lane      848 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tcr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tcr_top``:

.. code-block:: text

   signoff run signoff/tcr_top.toml -j 10 --record --out build/signoff/tcr_top      2,542 s, peak 16.4 GB
   FAIL  slack        28 of 30 items passed, 338 s
           fail hold/func/FF: -0.002497 ns (at least 0), scan_in[65] to g_strip[0].u_strip.rst_n_reg/SI; 1 of 25556 endpoints miss, by 0.002497 ns in all
           fail hold/shift/FF: -0.002497 ns (at least 0), scan_in[65] to g_strip[0].u_strip.rst_n_reg/SI; 1 of 25558 endpoints miss, by 0.002497 ns in all
   PASS  electrical   13 of 13 items passed      (worst slew 0.2968 ns at SS, u_offset_history.now_q[12]_reg/D)
   PASS  ir           2 of 2 items passed        (VDD 0.45014 %, 3.15 mV; VSS 0.47229 %, 3.31 mV)
   PASS  clocks       16 of 16 items passed      (core_clk port registers within 37.2 ps of the mean at SS)
   PASS  drc          3 of 3 items passed        (396 of 1,980 windows; 487,464 markers in 18 rules that stock blocks break too, not judged)
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.009528 hold_slack_ns=-0.002497 power_mw=363.68 cell_area_um2=8754.7 wire_length_um=9.2392e+05 die_area_um2=1.8837e+05
   SIGNOFF FAIL tcr_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   signoff run signoff/tcr_top.toml -j 14 --release --out build/signoff/release_tcr_top      1,905 s, peak 16.3 GB
   FAIL  slack        (the same two hold items as above)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tcr_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

At the release bars the top fails on the same hold item only; its
figures equal the record written just before it.

The one miss is on a scan input. Its path, as sign-off times it at FF:
the port's input delay counts from the clock arrival at
``u_merge_tree.g_level1[2].u_node.out_entry[61]_reg/CLK`` (372.4 ps),
and the data reaches ``g_strip[0].u_strip.rst_n_reg/SI`` at 437.4 ps
through two hold buffers and the port buffer. The ECO check read +0.0089
ns of hold on the same database and did not repair the path. Timed again
on a copy of the final database as the ECO check times it (both corners
loaded in one session), the port's input delay counts from
``u_merge_tree.g_leaf[2].u_queue.g_slot[0].entry_q[16]_reg/CLK`` at 391.1
ps instead: ``at_mean_arrival`` picks another reference pin when two
corners are loaded, and at FF that pin stands 18.7 ps later than sign-off's.
Every input hold path of the top is read that much too well in the flow
and in the ECO check at FF. The path passes at SS (+0.011 ns) and TT
(+0.003 ns). Not fixed in this run; the fix is to time the port budgets
at FF in a session of its own in the ECO check, or to take the reference
pins from a one-corner session.

What the release run decided
----------------------------

- ``make signoff`` builds both levels and runs every own check from a
  clean clone in 4 h 38 min; with the top's sign-off run (42 min) in its
  planned place after the ECO round it would end at about 5 h 5 min,
  inside six hours. The ECO round (1 h 22 min) is still most of it.
- The partition rebuilds exactly and passes at the release bars.
- The top's strip slew class is gone; its hold needs the ECO round
  because of one unguarded register group (u_merge_tree.g_level2 input
  registers), and the round leaves one input hold miss that only sign-off's
  one-corner timing sees.
