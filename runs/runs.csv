run,date,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
001,2026-12-24,platform,synthesis,,,,,,,,withdrawn_macro probe: fakeram_256x64 builds and fakeram_256x128 stops at its missing Liberty
002,2026-12-24,tcr_lane,floorplan,,,,,,20566,,synthesized cells of a floorplan trial with the context bank not yet written; pdngen ran twice and was stopped at 24 GB
003,2026-12-24,tcr_lane,global placement,,,,,,25033,,synthesized cells; detailed placement failed (DPL-0033) on endcaps under partial blockages
004,2026-12-24,tcr_lane,placement,0.197,0.000,-0.010,,,25033,,synthesized cells; soft blockages; signal pins later found under M5 straps
005,2026-12-24,tcr_lane,placement,0.213,0.000,-0.007,,,26363,7872,placed instances (25631 synthesized); pins clear of straps; outline 114.048 x 130.41 at 53.0%; check_floorplan and --early pass; CI path 426 s
006,2026-12-24,tcr_top,placement,,,,,,44478,7157,static drop at the bumps: 2.63/2.38% (VDD/VSS) with bumps over the SRAM columns only; 0.41/0.38% with a third bump column over each partition's middle; partition views estimated
007,2026-12-24,tcr_top,placement,-0.131,-0.480,0.001,0,,40909,6439,first top placement on partition views from its placement; reset and cfg_enable from single west registers short to partition 7; GR overflow 0
008,2026-12-24,tcr_top,placement,-0.003,-0.005,0.001,0,,44885,7199,per-partition strip and steering stages; -86 ps before repair on the lane_q read select; band densest cut 624 nets (38% of M4+M6); chains unstitched; partition views estimated
011,2026-12-24,tcr_top,placement,-0.004,-0.007,0.000,,,,,"top chains stitched (15 core_clk chains of 768-769 flops over the 700 limit, hclk on chain 79); functional scan budgets 200 ps; --early crossings and structure pass; partition views estimated"
012,2026-12-24,tcr_lane,final,0.129,0.000,0.005,0,0,23331,7655,first whole signoff run on the routed partition (func and shift at SS TT FF): FAIL on structure (lk_desc[48:49] and [126:127] unread) and record (no runs/signoff.csv row) then OPEN with both pending; hold worst at FF; DRC on 36 of 154 windows; area with the SRAMs; layout built at the 300 ps lane budget and timed at 600 ps
012b,2026-12-24,tcr_lane,final,0.129,0.000,0.005,0,0,23331,7655,whole signoff with --record after the [[allow]] for the four unread lk_desc bits: SIGNOFF PASS (28 passed; N/A frozen antenna rebuilt levels faults record)
013,2026-12-24,tcr_top,,,,,,,56988,,scan shift simulation in Icarus: tcr_lane 6_final.v 8 chains of 523-524 flops PASS in 53 s; tcr_top netlist written from 5_1_grt.odb with eight routed tcr_lane: shift and flop count (45176) PASS and chain length FAIL (15 core_clk chains of 768-769 over 700; hclk chain 79 of 126) in 733 s; cells are the top's own
014,2026-12-24,tcr_top,rtl,,,,,,,,top mutants 28 of 30 and 20 of 20 before and after; survivors 3 (merge_queue pop-case 'kept >= 2' stuck at 1) and 21 (steer tick_q stuck at 1) proved equivalent in function mode by formal/ (abc pdr and an 80-step top BMC); bench and RTL unchanged
015,2026-12-24,tcr_lane,flat timing,0.129,0.000,0.005,,,23337,,partition alone in sta from 6_final.v and 6_final.spef; func and shift at SS TT FF all met; worst setup func SS and worst hold FF; clock gate arc mended in a run-time Liberty copy (3175 shift endpoints untimed before)
015,2026-12-24,tcr_top,flat timing estimate,-1.585,-4613.800,-1.254,,,229632,,synthesized 1_2_yosys.v without clock tree or top SPEF and eight copies with the partition SPEF; estimate only and counted as a fail
015,2026-12-24,tcr_top,measures estimate,,,,,,571950,,measure.sh on 4_cts.odb: 243684 instances without fill decap and taps (both miss about 210000); channels 11.988 um; SLVT 5.7%; die skew about 240 ps at SS from placement parasitics
016,2026-12-24,tcr_top,final,-0.368,-103.565,-0.083,0,0,56988,122206,top on the routed partition's views: GR no overflow (band densest cut 734 nets 44.6%); GR repair stopped (-233 to -761 ps over 2036 endpoints) and skipped; DR clean after 2 h 2 min; core_clk spread about 250 ps at SS; flow's final report
015b,2026-12-24,tcr_top,flat timing,-0.395,-104.951,-0.083,,,243684,,routed top and eight routed copies in sta: inside the copies met at every corner; crossing hold -0.063 ns at FF (2438 endpoints); top setup -0.395 ns at SS; 243684 instances without fill decap and taps (MISS against 210000)
018,2026-12-24,tcr_top,final,-0.359,-103.1,-0.093,0,0,56988,122206,first whole signoff of the routed top (func and shift at SS TT FF): FAIL on slack clocks electrical and ir (bump points of the old die); ir alone passed after the points were rewritten (1.34% VDD 1.08% VSS); DRC LVS equiv bench coverage mutants crossings levels pass
019,2026-12-25,tcr_top,final,-0.215,-6.992,-0.026,0,0,65479,8660,top rebuilt with 18 scan chains (a122920) and the hand-built core_clk trunk with sub-tree balance (7b5fbff); tree and GR repair met setup and hold at placement and GR estimates; DR clean in 1 h 43 min at 12 threads; nets renamed apart from their buffers (SPEF lost 392 nets' parasitics); two ECO rounds stopped in detailed route (million and 260k violations); flow's final report
020,2026-12-25,tcr_top,signoff,-0.217,-7.085,-0.121,0,,51821,,"second whole signoff of the top (func and shift at SS TT FF): SIGNOFF FAIL (open: slack clocks electrical; failed: levels on the partition PASS older than tcr_pkg.sv, record against run 018 figures); DRC LVS ir equiv mutants and 20 more pass; port skew passes; flat timing top setup -0.256 crossing hold -0.031 at FF; partitions' registers 46 ps after the top's at SS; scan shift PASS on 82 chains; 238517 instances without fill decap and taps (MISS); drop 0.73%/0.76%"
021,2026-12-25,tcr_lane,signoff,0.129,,0.005,,,23331,,whole signoff of the unchanged partition layout after the package change for the top's scan chains: SIGNOFF PASS (29 passed); the top's levels check run alone then passed
023,2026-12-25,tcr_top,final,-0.037,-0.066,-0.024,0,0,65563,8712,top rebuilt at 114da8b with the run 020 fixes (time-base pins level with the band; channels closed during placement; partition clock lead 274 ps; 60 ps setup margin; test_mode repaired; reset hold kept; long hclk leaves split); GR +0.060 ns with no slew violation and no overflow; DR clean in 1 h 33 min at 12 threads; flow final report: 46 slew misses (raw-trace slices); no sign-off run yet
022,2026-12-25,both,signoff,-0.291,-10.06,-0.019,0,0,65546,8264,make signoff from a clean clone of 972f311: both levels to GDS (lane 68 min; top 3 h 14 min); lane SIGNOFF FAIL (hold -0.004 ns at FF on 3 cfg_timeout endpoints; record) on a rebuilt layout unlike run 012; top SIGNOFF FAIL (failed levels; open slack clocks electrical record; DRC LVS ir pass); scan shift PASS on both levels; flat timing and instance totals FAIL; mutant proofs stopped with the session and passed when run again alone in the same clone (1559 s)
024,2026-12-25,tcr_top,signoff,-0.037,-0.066,-0.021,0,,65563,,third whole signoff of the top on run 023: unfinished (DRC at 176 of 396 windows when this row was written); open slack (setup 2 endpoints; hold 271 at FF; shift hold -0.121 ns from hresetn) and electrical (46 slew pins on the raw-trace slices); clocks passes but for its stale pending row (removed); LVS ir (0.52%/0.56%) mutants and 20 more pass
025,2026-12-25,tcr_top,signoff,-0.037,-0.066,-0.121,0,0,65563,8314,fourth whole signoff of the top on run 023 with --record (func and shift at SS TT FF; 79 min at -j 8): SIGNOFF FAIL (failed: record on its stale pending row; open: slack and electrical); DRC LVS levels clocks ir (0.52%/0.56%) mutants and 22 more pass; flat timing top setup -0.037 crossing hold -0.029 at FF (1180 endpoints); partitions 30 ps after the top at SS; scan shift PASS both levels; 238609 instances without fill decap and taps (MISS)
026,2026-12-25,tcr_lane,cts,,,,,,,,partition rebuilt from a clean clone of 178bd85 with a flow hold margin of 25 ps instead of 10 ps (to cover the 4 ps FF hold miss of run 022): the clock-tree stage found 4923 endpoints short of the margin (821 at 10 ps) and stopped at the resizer buffer limit (RSZ-0060) after 4773 hold buffers; the change was dropped
028,2026-12-25,tcr_lane,eco,0.190,,0.009,0,0,,3496,one make tcr_lane-eco round on a copy of run 022 partition in a clone of 178bd85 with the ECO re-routing every net (kept wires had stopped the router with DRT-1231): 773 cells added or resized; DR 7400/639/365/3/0 violations in 47 min; signoff without --record passes slack (hold +0.009 ns at FF) electrical and DRC; record fails on the better setup only
029,2026-12-25,tcr_lane,signoff,0.189,,0.007,0,0,,3465,partition rebuilt from synthesis in a clone of 85d8c8f with a 15 ps hold guard on the inputs in the flow only (INPUT_HOLD_GUARD): 1089 endpoints repaired at the tree stage; signoff without --record passes every check but record (better setup than run 012); hold +0.007 ns at FF; not copied into the build
027,2026-12-25,tcr_top,final,0.016,0.000,0.002,0,0,,,top rebuilt from synthesis at 803217f (clone of 178bd85) on run 012 partition views with M4/M6/M7 capacitance estimated as extracted; 25% slew margin; 30 ps hold guard at the partitions clock pins and reset-pin minimum input delays in the flow only: GR setup +0.060 hold +0.010 (with guard) no overflow; DR clean in 1 h 32 min at 10 threads (29.8 GB); final report setup +0.016 ns; hold +0.002 ns without the guard; 8 slew misses (worst 0.403 ns)
030,2026-12-25,tcr_top,signoff,0.016,0.000,-0.007,0,0,,8562,fifth whole signoff of the top on run 027 with --record (func and shift at SS TT FF; 45 min at -j 10): SIGNOFF OPEN (open: slack with hold -0.007 ns at FF on 89 merge-tree endpoints; electrical with 8 slew pins); setup and shift hold pass; DRC LVS levels clocks ir (0.52%/0.54%) mutants and 22 more pass; flat timing setup met everywhere and hold -0.007 ns at FF; scan shift PASS; 240663 instances without fill decap and taps (MISS)
031,2026-12-25,tcr_lane,signoff,0.189,,0.007,0,0,,3465,run 029 partition made the partition of record (copied into the build); whole signoff with --record at 83eff39 (11 min at -j 4): SIGNOFF PASS with the die_area_um2 goal of the freeze outline; setup +0.189 ns hold +0.007 ns
032,2026-12-25,tcr_top,analysis,,,,,,,,run 030's 89 hold pairs timed at FF on run 027's global-route estimate and on its extraction (flow/tcr_top/hold_error.tcl; scripts/hold_error.py): slack lost 14.6 to 24.9 ps (mean 18.7); clock ends arrive earlier than estimated (launch 31 ps; capture 17 ps) so skew grows 11 to 17 ps; data 3 ps; the top's HOLD_SLACK_MARGIN becomes 25 ps and the partition guard 20 ps
034,2026-12-25,tcr_top,analysis,,,,,,,,run 030's 41 crossing hold misses in flat timing against the partition's FF view: every path runs into a partition; the view is 6.9 to 10.8 ps optimistic because the timing model is written without the 5% OCV (7.0 to 8.0 ps on the capture latency; 2.2 to 3.5 ps on the input path); gap bounded at 15.9 ps over all 550 arcs; partition guard 35 ps and ECO hold margin 15 ps
035,2026-12-25,tcr_top,analysis,,,,,,,,the eighteenth unjudged DRC rule of run 030 is M1.S.4-5: one marker where the router's VIA12 lands on pin A2 of a stock AO31x2 cell; run 022's top has the same marker in the same cell; not fixed
036,2026-12-25,tcr_top,global route,,,,0,,,,raw-trace repeaters (flow/tcr_top/raw_trace.tcl; three BUFx8 a bit up the channel east of each partition; spacing from run 027's extracted R and C at SS) on a copy of run 027's tree database: slice pins over 0.24 ns at global route 226 to 0; slew repairs of the whole top 624 to 422; not hooked into the flow and not routed
033,2026-12-25,tcr_top,final,0.016,0.000,,0,0,,,top rebuilt from synthesis at b80274c on the views of the partition of record (run 029) with the merge tree hold guard (15 ps) and the partition guard (35 ps) in the flow only: tree stage 3933 hold endpoints and 6313 buffers; GR no overflow setup +0.030 hold +0.010 with guards; DR clean in 1 h 08 min at 12 threads (27.3 GB); whole layout 2 h 41 min; signoff slack and electrical before the ECO: setup -0.022 ns (2 AHB read endpoints) hold -0.00007 ns (1 scan path) 2 slew pins (0.341 ns); flat hold at FF crossing +0.004 inside +0.007 (first attempt with a 25 ps margin everywhere stalled at the tree stage: 12284 endpoints; 9770 buffers)
037,2026-12-25,tcr_top,eco,0.003,0.000,0.013,0,0,,8861,one ECO round on run 033 with the scripts of 7132ba3 (repair against the final extraction; every net routed again): 18 slew buffers; 2 setup endpoints resized; 89 hold buffers; DR 0 violations after 8 passes; 1 h 29 min at 12 threads (29.2 GB); one added wire buffer (wire15725) now misses slew at 0.363 ns
038,2026-12-25,tcr_top,signoff,0.003,0.000,0.013,0,0,,8861,whole top signoff of run 033 after the ECO round (run 037) with --record at -j 8 (51 min): SIGNOFF OPEN on electrical only (1 slew pin wire15725/A 0.363 ns); setup +0.003 ns; hold +0.013 ns; DRC LVS levels clocks ir (0.54%/0.55%) goals mutants and 23 more pass; flat timing PASS (hold inside +0.007 crossing +0.007 top +0.013); scan shift PASS on both levels; measures PASS (57812 top; 246988 in all); make formal PASS; make handoff 299 s
039,2026-12-26,tcr_top,final,0.048,0.000,,0,0,,,top from run 033's tree database with the raw-trace step hooked before global route (864 repeaters; 480 slice repair buffers removed): GR slew repairs 666 to 362; buffers 960 to 482; setup endpoints 703 to 389; hold endpoints 622 to 148; no overflow; setup +0.061 hold +0.010 with guards; GR 16 min (30 before); DR clean in 1 h 05 min at 12 threads (27.6 GB); final 8 min; 4 slew pins on placement buffers in the final report (none on a slice)
040,2026-12-26,tcr_top,eco,,,,,,,,ECO round on a copy of run 037 that routes only the touched nets: repair of the failing class only (electrical; 1 BUFx8 at the middle of the 131 um M3 segment before wire15725/A); attempt 1 routed 2 nets with 59640 kept: 3 violations through the first pass (26 min at 4 threads; 18 to 21 GB); stopped at 44 GB of memory beside run 039; attempt 2 added the 3 nets whose M1-M3 wires cross the repeater: 15 violations at 30% of the first pass; stopped for run 041; not routed clean
041,2026-12-26,tcr_top,eco,0.012,0.000,0.008,0,0,,,ECO round on run 039 (scripts/eco_rounds.sh): repair of the failing classes only (electrical: 14 buffers; hold: 1937 BUFx2 at 219 places with the 15 ps margin); 11242 touched nets routed alone had 12510 violations at 30% of the first pass (stopped); every net routed again: 8 passes to 0 violations in 1 h 13 min at 12 threads (26.5 GB); round 1 h 25 min; the check after it: setup +0.012 ns hold +0.008 ns and one slew pin place14672/A at 0.353 ns (a 120 um leg in the south strip)
042,2026-12-26,tcr_top,signoff,0.012,0.000,0.008,0,0,,8757,whole top signoff of run 039 after its ECO round (run 041) with --record at -j 8 (50 min): SIGNOFF OPEN on electrical only (1 slew pin place14672/A 0.353 ns at SS; pending); setup +0.012 ns; hold +0.008 ns; DRC LVS levels clocks ir (0.46%/0.55%) goals and 22 more pass; flat timing PASS (hold inside +0.007 crossing +0.003 top +0.008); top scan shift PASS; measures PASS (57325 top; 246501 in all); make handoff 309 s
043,2026-12-26,tcr_top,eco,,,,,,,,second ECO round on a copy of run 041's database: repair of the electrical class only (5 buffers in 5 nets); 82 nets touched (10 on the new cells' pins; 72 over them) routed alone among 59077 kept wires: 59 to 63 violations at 10 to 20% of the first pass at 6 threads (stopped for the sign-off's memory); again at 4 threads 1399 violations at the end of the first pass; not routed clean; no second round finished
045,2026-12-26,tcr_top,global route,0.060,0.000,0.010,0,,,,80% less M2 for global route over the south strip after the raw-trace step on a copy of run 033's tree database: strip nets over 80 um with an M2 guide over 60 um 463 to 33; long strip guides M2 51 mm to 4 mm; no overflow; setup +0.060 hold +0.010 with guards as in run 039; repair_timing setup endpoints 389 to 532; not routed in detail; hooked into the flow
044,2026-12-26,tcr_top,eco,,,,,,,,second ECO round on a copy of run 041's database (run 043's repair: 5 buffers) with every net routed again at 12 threads: stopped by the end of the session in the third pass (2300 violations at 20% of it); no result and no record
047,2026-12-26,tcr_top,final,,,-0.003,,,,,final report of run 039's routed database (before any ECO round) timed as the ECO check does: one hold miss u_steer.bank_q[0] at -3.43 ps at FF (launch clock 343.8 ps at the tree root's queue; capture 432.6 ps; register not on the flow's guarded list); 58 endpoints under 8 ps (22 guarded g_lookup[0].desc at 1.7 to 8.0 ps); u_steer.bank_q and lookup_q added to the guarded capture registers in func.sdc after the release run was started
048,2026-12-26,tcr_lane,eco,,,,,,,,ECO route with every net's guides kept and only the touched nets' wires destroyed (the router's own incremental mode) on a scratch copy of run 029 with hold forced to a 20 ps margin (629 buffers; 3680 nets touched) at 3 threads: passes 0 and 1 left 4778 and 307 violations (about 12 min each); pass 2 stopped with DRT-1231 on an untouched SE pin; not routed clean; scratch scripts not committed
049,2026-12-26,tcr_top,global route,0.061,,,,,,,hold guard of 23 ps on all 11664 top register clock pins at global route only (scratch copy of the release run's tree database; 3 threads): 8591 endpoints under target (mostly SI pins of the merge tree's queues); hold TNS -3839 to -6.9 ps in about 2000 iterations; then stuck at -3.2 ps on one SI endpoint for over 10 minutes (area +0.2%); stopped; not taken into the flow
046,2026-12-26,both,signoff,0.010,0.000,-0.0025,0,0,,8755,release run: make signoff from a clean clone of 4fefcf5 (4 h 38 min; 12 steps passed; both sign-off steps refused --release with --record and were run by hand: --record then --release); partition rebuilt equal to run 029 and SIGNOFF PASS at the release bars (29 passed); top: layout 2 h 10 min (GR 18 min no overflow; DR 1 h 16 min clean); one ECO round 1 h 21 min (before: setup +0.0117 hold -0.0095 on 23 g_level2 input registers; 1 slew pin; 2017 cells; every net routed) then a clean check; top sign-off SIGNOFF FAIL on slack only: hold -0.0025 ns at FF on scan_in[65] to g_strip[0].u_strip.rst_n_reg/SI (the ECO check read +0.0089: port reference pin 18.7 ps later with both corners loaded); setup +0.0095; slew clean (worst 0.297 ns); ir 0.45%/0.47%; flat timing PASS (setup +0.010; hold +0.005); scan shift both PASS; measures PASS (57324 top; 246500 all); handoff 31 files
050,2026-12-26,tcr_top,eco,0.0095,,-0.0111,,,,,hold guard of 20 ps on the 364 registers that the core_clk inputs feed (port budgets: the flow's two-corner sessions pick a reference pin 18.7 ps later at FF than sign-off); kept in the ECO stage; every guard now also sets the 38 ps setup uncertainty on its pins (a pin's hold-only figure dropped it: ECO setup +0.0475 instead of +0.0095); ECO check on the release run's final database: hold -0.0111 and the check fails where it passed at +0.0089; no top built with it
051,2026-12-26,tcr_top,global route,0.060,,,0,,,,"commit b05871a's guards read at global route on a scratch copy of the release run's tree database (8 threads): no overflow; 487 slew buffers; setup +60.2 after repair; hold endpoints 82 to 1194; TNS -1753 to -28 ps in 940 iterations, stuck at -7.1 ps on the port-guarded u_lat_stage.u_skid.skid_data_q[21]_reg/SI for over 10 min; stopped; the port guard moved to the ECO stage only"
053,2026-12-26,tcr_lane,eco,0.1947,,0.0098,,8,,,ECO route with every kept net held as fixed special wiring (COREWIRE copies; 20950 nets; stored access points dropped after a crash in dbITerm::setAccessPoint) on run 048's repair (3680 touched nets; scratch; 3 threads): kept wiring unchanged; no DRT-1231; 8 violations after pass 5 (attempt 1) and 6 with three kept nets released (attempt 2); 0 only after the last pass in a run that then crashed; 25 to 28 min a route; not faster than the route of every net; a check_drc beside the release run took 28.7 GB
052,2026-12-26,both,signoff,0.0415,0.000,0.0086,0,0,,8749,"second release run from a clean clone of c611f24 (not one piece): top detailed route killed once for want of memory (a scratch check beside it) and resumed from the saved global route; the ECO check picked the port budgets' reference pin before reading the SPEF (22 ps before the mean at FF and 28 ps at SS: hold -52.4 on 2616 endpoints with the 20 ps guard); fixed at 5b0e38c (SDC read after the SPEF; guard gone: -10.9 on 5 endpoints); clone moved to 5b0e38c; one ECO round (1858 cells; every net routed in 4703 s) then 1 slew pin; second round stopped for time; partition SIGNOFF PASS --record and --release (equal to run 029); top SIGNOFF FAIL: hold passes (+0.0086; run 046 miss gone), setup +0.0415, one slew pin u_offset_history.now_q[20]_reg/D 0.384 ns, and the two obsolete pending hold rows; flat timing PASS (setup +0.042; hold +0.004); scan, measures (57270 top; 246446 all), handoff pass"
054,2026-12-26,tcr_top,global route,0.0602,,0.0087,0,,,,long_wires.tcl (every two-pin net over 100 um gets BUFx8 repeaters before global route; paths through a channel round a partition) on a scratch copy of run 052's tree database (4 threads; 21 min): 1180 nets split with 1206 repeaters; two-pin nets over 120 um after repair 190 to 1 and over 100 um 1125 to 13; no overflow; repair_design 355 to 226 slew violations; setup +60.2 ps and hold +8.7 ps after repair (run 052: +61.0 and +8.4); not routed; kept in the flow (59d5382)
055,2026-12-26,both,signoff,0.0375,0.000,0.0088,0,0,58316,8912,release run: make signoff SIGNOFF_FLAGS=--record from a clean clone of 59d5382 in one piece (about 5 h 0 min on the critical path): partition rebuilt equal to run 029 (SIGNOFF PASS --record 28 and --release 29); top with 1206 long-wire repeaters (no overflow); ECO check: hold -2.7 ps and 79 slew pins (78 on three BUFx10 high-fanout nets; no two-pin leg); one round (1847 cells; every net routed; 1 h 25 min) then a clean check; top sign-off step failed only on six stale pending slew rows; rows removed at 0e0e4cb (no layout input) and sign-off run again on the same build: SIGNOFF PASS --record (29 passed) and --release (30 passed; setup +0.0375; hold +0.0088; worst slew 0.287; ir 0.50%/0.47%; 363.9 mW); flat timing; scan; measures (58316 top; 247492 all); handoff pass
056,2026-12-27,both,signoff,0.0375,0.000,0.0088,0,0,58316,8912,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 39499a0 in one piece: 14 steps passed in 5 h 58 min (run 057's trials beside it); SIGNOFF PASS at tcr_lane (28 passed; --release by hand 29 passed) and tcr_top (29 passed) by itself; top database bit for bit run 055's; one ECO round of every net (6,075 s) then nothing to repair; flat timing, scan shift of both levels, measures, hand-off views and mutant proofs pass"
057,2026-12-27,tcr_top,eco,0.0393,,0.0047,,,,,"ECO rounds with the kept nets held as fixed special wiring on run 055's routed top (scratch; 3 threads): trial a (hold margin 5 ps: 15 cells; 159 touched nets; held route clean in 1,831 s; kept nets unchanged in the DEF) left 13 slew pins on one 85-load net at 0.325 ns that the next round could not repair; trial b (slew margin 25%: 1,038 touched nets) stopped in its second pass for memory; trial d with the flow's new scripts (split of short high-fanout nets into groups of at most 24 before repair_design; guides given back after the held route): 24 cells, 254 touched nets, route clean in 2,253 s, then nothing left to repair (setup +39.3 ps, hold +4.7 ps, 0 slew pins); trial e with the tidied route scripts gave the same (kept nets unchanged in the DEF); trial f, the committed scripts at 12 threads: round 1,482 s (repair 159 s, held route 742 s, final report and GDS 581 s), then nothing to repair"
058,2026-12-27,both,signoff,0.0393,0.000,0.0028,0,0,56493,8779,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 1bfc431 in one piece: 14 steps passed in 4 h 33 min, the first with the held-route ECO stage; partition equal to run 029 (SIGNOFF PASS --record 28, --release by hand 29); top routed database bit for bit run 055's; ECO check: hold -2.7 ps and 79 slew pins; one round (12 repeaters for groups of three high-fanout nets, 2 slew and 10 hold buffers; 254 nets touched; held route clean in 739 s) in 1,523 s, then nothing to repair (stage 27 min 47 s); top SIGNOFF PASS --record 29 (setup +0.0393; hold +0.0028 at FF; worst slew 0.279; ir 0.50%/0.47%; 363.9 mW); --release by hand 30 passed; flat timing, scan shift of both levels, measures (56493 top; 245669 all), hand-off views and mutant proofs pass"
059,2026-12-27,both,detailed route (partial),,,,,,,,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 36759d3 (ECO round report without the flow's drop and metrics) on a replacement machine (Intel Xeon at 2.0 GHz), not seen to its end: every step of over a minute 1.7 to 1.9 times run 058's (partition layout 1 h 54 min; top placement, clock tree and global route 1.9 to 2.6 times), about 8 h 30 min projected; partition equal to the record, SIGNOFF PASS --record 27 passed (lock not applicable, then passed alone by hand); top detailed route pass 0 26,346 violations as in runs 055 and 058; scratch: final report without drop and metrics 80 s against 201 s on the routed partition with the same database; partition rebuilt at 3 threads equal to its 4-thread build stage by stage"
060,2026-12-28,both,global route (partial),,,,,,,,"make signoff SIGNOFF_FLAGS=--record from a clean clone of ff51009 (repaired AHB-Lite slave): xcheck, mutant proofs, partition layout (31 min 41 s at 11 threads; equal to the record), ECO, views and scan shift pass; top layout stopped in global route's repair_design with GRT-0183 (heap underflow in 3D maze routing) on net13791, a south-strip placement buffer driving two cells in the north band over about 152 um, after a wire repeater was put at partition 1's east edge; the stop repeats on a scratch copy; partition sign-off result not read before the machine was restarted; fix in 4522ecb (long-wire repeaters also for nets whose loads stand within 20 um)"
061,2026-12-28,both,signoff,-1.1482,-1.148,0.0051,0,0,56766,8776,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 4522ecb (repaired AHB-Lite slave), resumed at the top's global route at 87c40e6 after the long-wire step found no load pins in a list of escaped names: partition equal to the record (SIGNOFF PASS --record 28, --release by hand 29); top global route without GRT-0183 (1,231 long nets, 1,241 repeaters), detailed route clean; ECO check setup -10.0 ps and hold -6.3 ps with no slew pin, one round (7 cells, 50 nets) then nothing to repair; top SIGNOFF FAIL on slack only: shift-mode setup -1.1482 ns at SS on hresetn to u_core_regs.u_req_sync.meta_reg/D through the new request cut (2.0 ns shift input delay against the 1.25 ns hclk-to-core_clk bound); func setup +0.0201 ns at SS, hold +0.0051 ns at FF; flat timing fails the same endpoint in shift; scan shift, measures (56766 top, 245942 all), hand-off views and mutant proofs pass"
062,2026-12-28,both,signoff,0.0254,0,0.0040,0,0,56850,8830,"make signoff SIGNOFF_FLAGS=--record from a clean clone of e7ccb31 (request cut by hresetn only outside test_mode), in one piece, 5 h 53 min: partition equal to the record (SIGNOFF PASS --record 28, --release by hand 29); top global route 1,300 long nets with 1,312 repeaters, detailed route clean; ECO check setup +21.7 ps, hold -10.1 ps, 65 slew pins (high-fanout class back on net11802, 108 loads); one round of 18 cells and 146 nets, held route left 4 markers on one M2 spacing, so every net was routed again (5,509 s), then nothing to repair; top SIGNOFF PASS --record 29 (setup +0.0254 ns, hold +0.0040 ns at FF, slew 0.292 ns, ir 0.48%/0.52%, 364.0 mW); flat timing FAIL: hold -0.0028 ns at FF on 9 crossing endpoints g_lane[2] rec_data to u_rec_collect.g_bank[2].data_q, passed by sign-off on the partition's Liberty views; scan shift, measures (56850 top, 246026 all), hand-off views and mutant proofs pass"
063,2026-12-29,both,signoff,0.0067,0,0.0051,0,0,58499,8951,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 3e0eb45 (early derate 0.81 on the partitions' clock-to-output arcs in the top's flow and ECO check), in one piece, 4 h 05 min: partition equal to the record, views' output check worst margin 6.9 ps at FF (scan_out[6]), SIGNOFF PASS --record 28; top post-CTS hold repair 5,371 endpoints with 6,946 buffers, global route 1,300 long nets with 1,312 repeaters, detailed route clean; ECO check setup +6.7 ps, hold -7.9 ps, 19 slew pins on net11838 (83 loads); one round of 15 cells and 106 nets, held route clean in 801 s, then nothing to repair; top SIGNOFF PASS --record 29 (setup +0.006715 ns, hold +0.005145 ns at FF, slew 0.3035 ns at FF, ir 0.46%/0.52%, 364.05 mW); flat timing PASS (func SS setup +0.007 ns; FF hold inside +0.007, crossing +0.013, top +0.005 ns); scan shift, measures (58499 top, 247675 all), hand-off views and mutant proofs pass"
