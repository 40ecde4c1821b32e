Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second set of cases
came from a later reading of the plan and the requirements. The table
keeps every finding, what was changed, and the testbench run or layout run
that covers it. A run is named as ``LEVEL test=NAME`` for a testbench run
and by its record under ``runs/`` for a layout run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A frame cut without EOF freezes its lane's heartbeat at its SOF time,
       so no later descriptor of any lane is released and every other FIFO
       fills and drops.
     - serious
     - A frame also ends, as truncated, at a new SOF, a BREAK, its 264th
       dword, 64 cycles of ``lane_valid`` low, or 2,048 cycles after SOF.
       The truncated descriptor keeps its place and is never looked up.
     - tcr_lane test=endings; tcr_top test=cuts
   * - R2
     - Loading the time base in mid-traffic stalls the merge behind idle
       lanes' heartbeats and ages every open exchange out of the table.
     - serious
     - Stamps, order, expiry and latency use a free-running count. A load
       sets an offset that the ``ord_`` stage adds, taken from a history of
       four loads.
     - tcr_top test=offsets
   * - R3
     - A reserved sweeper slot cuts a backlogged bank to 0.47 lookups a
       cycle and pushes an uncontended lookup to 9 cycles.
     - serious
     - A lookup always wins the slot, every lookup retires the expired ways
       it reads, and the sweeper uses idle slots only.
     - tcr_lane test=bank (bank_lookups_per_cycle with expired entries);
       tcr_top test=table
   * - R4
     - A ``lat_ready`` stall fills the record queue, stops the bank and its
       credits, and then stops the ordered stream.
     - serious
     - A bank never waits for ``rec_ready``. A record that finds the queue
       full is dropped and counted, and the histogram still counts it.
     - tcr_lane test=records; tcr_top test=latstall
   * - R5
     - A single leaf register halves a level-1 node's rate after an
       ``ord_ready`` stall, which the all-lane throughput test does not
       show.
     - serious
     - Leaf queues of three entries under credits, and
       ``merge_per_cycle`` taken as the lower of an every-lane and a
       one-pair backlog. The one-lane drain rate is stated and printed.
     - tcr_top test=workload (both backlogs)
   * - R6
     - The root checks a bank's credit a cycle after releasing, so two
       lookups to a bank with one credit overflow its queue.
     - moderate
     - The partition gives each descriptor its bank and lookup bit, tree
       entries carry them, and the root tests and spends the credit in the
       release cycle.
     - tcr_top test=table
   * - R7
     - A COMMAND that hits a live key allocates a second way, so the way
       select later becomes two-hot.
     - moderate
     - A COMMAND that hits rewrites its way and counts a reused tag. It
       allocates only on a miss.
     - tcr_lane test=bank; tcr_top test=table
   * - R8
     - The band beside the level-1 nodes needs about 840 wires against
       about 890 tracks in a 35 um band.
     - serious
     - Time base, settings and reads run in the south strip to each
       partition's south edge, records merge in pairs at the node sites,
       and the band grows to about 45 um.
     - cut count in the floorplan page (683 wires at the densest cut);
       global route of the placed top, run 008: 624 nets at the densest
       cut, 38% of the M4 and M6 tracks, no overflow; global route of the
       top after its clock tree on the routed partition's views, run 016:
       734 nets at the densest cut (over partition 3), 44.6% of the M4 and
       M6 tracks, no overflow (map in ``runs/016-top-congestion.png``);
       run 019, the rebuilt top with its hand-built clock trunk: no
       overflow, 24.3% of M4 and 24.2% of M6 in all (no cut count taken);
       run 023, with the channels closed to cells: no overflow, 24.5% of
       M4 and 23.8% of M6 in all (no cut count taken); run 027, with the
       estimates raised on M4, M6 and M7: no overflow, 24.2% of M4 and
       24.8% of M6 in all (no cut count taken); run 033, the top on the
       partition of record: no overflow, 24.3% of M4 and 22.1% of M6 in all
       (no cut count taken); run 039, the top with the raw-trace repeaters
       in the channels: no overflow, 24.4% of M4 and 23.0% of M6 in all
       (no cut count taken); run 046, the release run's top with 80% less
       M2 over the south strip: no overflow, 28.8% of M4 and 26.6% of M6
       in all before repair (no cut count taken); run 055, the release
       run of commit 59d5382 with the long-wire repeaters: no overflow,
       27.5% of M4 and 28.0% of M6 in all (no cut count taken)
   * - R9
     - At 1.6 W/mm\ :sup:`2` over the partition row the top's drop is 2.7%,
       over a 2% share.
     - serious
     - The 3% is shared as 0.5% in the partition and 2.5% at the top.
       Bumps are fed as points over their pads, bump columns sit over the
       macro columns, and M8 and M9 are widened there. The drop analysis
       showed 2.1 to 2.6% with columns over the macros only, so a third
       bump column stands over each partition's middle.
     - runs 006 and 008: top 0.41% (VDD) and 0.38% (VSS); partition
       0.49% and 0.44% on its placed database (estimates, partition
       views from placement); run 012, the routed partition in sign-off:
       0.42% (VDD) and 0.37% (VSS), map in ``runs/012-lane-drop-vdd.png``
       (estimate, since each SRAM counts its Liberty power and the 4 mW
       of the limits on top); run 018, the routed top in sign-off
       with the bumps as sources: 1.34% (VDD) and 1.08% (VSS), map in
       ``runs/018-top-drop-vdd.png`` (estimate); with the partition's
       0.42% the worst path from bump to cell stays under 3%; run 020,
       the rebuilt top in sign-off: 0.73% (VDD) and 0.76% (VSS), map in
       ``runs/020-top-drop-vdd.png`` (estimate); runs 024 and 025, the
       top with closed channels: 0.52% (VDD) and 0.56% (VSS), map in
       ``runs/025-top-drop-vdd.png`` (estimate); run 030, the top of run
       027: 0.52% (VDD) and 0.54% (VSS), map in
       ``runs/030-top-drop-vdd.png`` (estimate); run 031, the partition of
       record: 0.42% (VDD) and 0.38% (VSS) (estimate); run 038, the top of
       run 033 after its ECO round: 0.54% (VDD) and 0.55% (VSS), map in
       ``runs/038-top-drop-vdd.png`` (estimate); run 042, the top of run 039
       after its ECO round: 0.46% (VDD) and 0.55% (VSS), map in
       ``runs/042-top-drop-vdd.png`` (estimate); run 046, the release
       run's top after its ECO round: 0.45% (VDD) and 0.47% (VSS), map in
       ``runs/046-top-drop-vdd.png`` (estimate); run 055, the release
       run of commit 59d5382 after its ECO round: 0.50% (VDD) and 0.47%
       (VSS) (estimate, no map committed)
   * - R10
     - ``HIST_BINS`` set from synthesized cells misses the placed instance
       target, because hold, clock and repair buffers come later.
     - moderate
     - ``HIST_BINS`` is set from the placed-to-synthesized ratio of the first
       placement and checked after hold repair.
     - runs 005 and 009: 26,363 placed instances at 48 bins, 23,018 at
       32 bins, the smallest supported value; with the top's 44,885 the
       placed total is about 229,000, over the 210,000 planned, because
       the top is 2.5 times its estimate; routed, run 015: 23,337 instances
       in each partition and 56,988 in the top without fill, decap and
       taps, 243,684 in all, still over the 210,000 planned; run 020,
       the rebuilt top after hold repair: 51,821 in the top and 238,517
       in all, over the 210,000 planned; run 025, the top with closed
       channels: 51,913 in the top and 238,609 in all, over the 210,000
       planned; run 030, the top of run 027 with its hold guard at the
       partitions' pins: 53,967 in the top and 240,663 in all, over the
       210,000 planned; the plan's size is corrected by unit in the
       specification (Size) to about 23,300 a partition, 54,000 for the top
       and 241,000 in all, with the 210,000 kept as the first estimate; run
       038, the top of run 033 on the partition of record: 23,647 in each
       partition, 57,812 in the top and 246,988 in all, each within 10% of
       the corrected plan; run 042, the top of run 039 after its ECO round:
       57,325 in the top and 246,501 in all, within 10% of the corrected
       plan; run 046, the release run: 23,647 in each partition, 57,324 in
       the top and 246,500 in all, within 10% of the corrected plan; run
       055, the release run with 1,206 long-wire repeaters: 23,647 in each
       partition, 58,316 in the top and 247,492 in all, within 10% of the
       corrected plan
   * - R11
     - A 105 x 130 um partition cannot hold 24,000 cells at 53%.
     - moderate
     - The outline grows to about 110 x 132 um, set exactly from the
       synthesized area.
     - run 009: 107.676 x 130.41 um at 52.9%; the routed partition
       (run 012) fills 54.8% of that core, after its clock tree, hold
       repair and scan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A sweeper that measures age against ``tb_now`` retires an exchange
       whose RESPONSE, stamped in time, is still queued behind an
       ``ord_ready`` stall, so the RESPONSE misses.
     - serious
     - The sweeper measures age against the merged time, which the root
       sends to every bank with each entry it releases (``lk_tick``).
     - tcr_lane test=sweep; tcr_top test=sweeper
   * - S2
     - The context macros are never cleared, so an exchange opened before
       a reset, or power-up contents, can hit after it.
     - serious
     - After reset each bank clears every way before it returns its
       credits, and the root starts with no credits.
     - tcr_lane test=reset; tcr_top test=table, test=resets
   * - S3
     - A frame followed only by primitives, with ``lane_valid`` high, never
       ends, so its heartbeat holds every lane.
     - serious
     - Primitives do not count towards the 263 dwords, and a frame is cut
       as truncated 2,048 cycles after its SOF.
     - tcr_lane test=endings; tcr_top test=cuts
   * - S4
     - Registered pops between levels let each tree link carry one entry
       every two cycles, so a two-lane backlog gives 0.5 a cycle.
     - serious
     - Each node has a three-entry queue per child at its input, filled
       under registered credits, so each link carries one entry a cycle.
     - tcr_top test=workload (one-pair backlog)
   * - S5
     - Offsets for repeated loads during a stall need an unbounded history.
     - moderate
     - Four ``{load time, offset}`` pairs are kept and freed as the merged
       time passes them. A load that finds all four in use is ignored and
       sets ``STATUS.load_dropped``.
     - tcr_top test=offsets

Findings from layout runs
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - One register of the reset, time base, settings, read port and
       steering stage 2 drives all eight partitions across the 1,000 um
       die, against the partitions' 300 ps and 400 ps input budgets. The
       first top placement missed setup by 1.28 ns at 3,587 endpoints,
       worst at ``u_lane7/rst_n``.
     - serious
     - A strip stage under each partition registers its reset, time base,
       settings and read port, and each bank has its own copy of steering
       stage 2 in the band. Root to ``lk_valid`` stays 2 cycles and the
       stamp relation is unchanged. The change was checked against the
       lookup latency budget, the stamp and load timing and the reset
       order, which the bank's clearing pass makes safe.
     - tcr_top bench (all runs); unit bench of the partition stages; next
       top placement
   * - L2
     - Placement's repair splits the top's long nets into two-pin legs of
       up to about 140 um, driven by BUFx2 and BUFx3, which global route's
       repair reads as within the slew limit. Each routed top left one
       such leg over 0.32 ns at SS, with the layer that the router gave it
       deciding which: ``u_offset_history.now_q[6]`` before run 046's ECO
       round, ``now_q[11]`` before run 052's and ``now_q[20]`` after it,
       at 0.384 ns (139 um, 136 um of it on M5), a sign-off miss.
     - serious
     - Before global route, every two-pin net longer than 100 um gets
       BUFx8 repeaters at equal steps, through a channel where the path
       would cross a partition (``flow/tcr_top/long_wires.tcl``); 100 um
       keeps the worst leg's slew under 0.26 ns.
     - run 054, at global route: two-pin nets over 120 um from 190 to 1,
       no overflow, the same slack after repair; run 055, the release
       run: no two-pin net over the limit before the ECO round, and
       sign-off's electrical check passes
   * - L3
     - Placement's repair leaves a few nets of 72 to 100 loads behind one
       BUFx10 in the top's logic. Within about 40 by 10 um the routed
       wire of such a net holds about 12 kOhm, 3.6 kOhm of it between the
       driver and the farthest loads, which then end at up to 0.367 ns at
       SS against 0.32 ns (run 055: 78 pins on three nets before the ECO
       round). The estimates read them as within the limit, and
       ``repair_design`` on the extraction split one such net once and
       then left 85 loads at 0.325 ns, finding the violation and
       inserting nothing in the next round.
     - serious
     - The ECO round cuts the loads of a short net over the slew limit
       with more than 24 loads into groups of at most 24, each behind a
       BUFx8 at the group's centre, before ``repair_design``
       (``flow/common/eco.tcl``). The class still arises before the
       round; the layout does not prevent it.
     - run 057: one round of the flow's scripts on run 055's routed top
       splits the three nets into 12 groups and leaves no slew pin; run
       058, the first release run with that round: the same 12 groups,
       no slew pin after it, and sign-off's electrical check passes. A
       fanout limit for placement's repair was weighed and not tried
       (run 058's record): 669 signal nets of the routed top have more
       than 24 loads and 62 more than 64, and only these three are over
       the limit on extraction
   * - L4
     - A partition's timing view holds one clock-to-output arc per output,
       written from the partition's late analysis; at the top the 0.95
       early derate shortens it too little, since the partition's early
       arrival is 0.835 to 0.871 of the late one. Layout, the ECO check
       and sign-off then read hold out of a partition 10 to 20 ps better
       at FF than flat timing: run 062's flat timing failed hold at FF by
       2.8 ps on 9 endpoints from ``g_lane[2]``'s record register into
       ``u_rec_collect.g_bank[2]``, which all three passed.
     - serious
     - The top's flow and ECO check derate the partitions' cell delays
       early by 0.81 (``PARTITION_OUTPUT_DERATE``), so hold repair sees
       those paths as flat timing does; the partition's views step checks
       every output's early arrival against 0.81 of its late one and
       fails under 3 ps of margin (``flow/common/write_views.tcl``).
       Sign-off and flat timing read the views and netlists without it.
     - run 062's routed top timed at FF with the derate: the miss shows
       (``rec_data[42]`` -12.7 ps, 47 endpoints under 0); the views step
       on run 062's partition stops at a derate of 0.86 (962 arcs under
       margin) and passes at 0.81 (least margin 6.9 ps at FF); run 063,
       the release run: flat timing met, hold at FF of paths that cross
       between a partition and the top +0.013 ns
