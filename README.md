# Yarraman-TCR correlator

The correlator taps the eight lanes of a x4 SAS-4 wide link in both
directions. It delineates SSP frames, checks their CRC-32, stamps each start
of frame with a 48-bit time base, and merges the frame descriptors of all
lanes into one stream ordered by timestamp. A 4,096-exchange context table
follows every exchange from COMMAND to RESPONSE and emits latency records
and a latency histogram. The block is built in ASAP7 at 800 MHz as one top
level, `tcr_top`, around eight copies of the partition `tcr_lane`, each with
six `fakeram_256x64` macros (48 in all).

![tcr_top routed, run 041](runs/041-top-routed.png)

The routed top level (run 039 with its ECO round, run 041): the eight
partitions in one row, the north band with the merge tree above them, the
south strip below, the AHB-Lite block at the west end, and the raw-trace
slices climbing the channel east of each partition. The routed partition
of record (run 029) is in `runs/029-lane-routed.png`: the six SRAMs stand
at the west and east edges with their pin edges facing the logic between
them.

## Targets and results

The figures come from the chain of record. The partition (run 029) was
built by the committed partition flow and judged by a whole `signoff` run
with `--record` (run 031, commit 83eff39); the ECO stage finds nothing to
repair on it, so it has no ECO round. The top was built on its views with
the flow of commit b80274c up to its clock tree (run 033), and from global
route on with the raw-trace step of commit 8e3d777 (run 039). It was given
one ECO round with the scripts of commit 3095d74 (run 041) and judged by a
whole `signoff` run with `--record` (run 042, on the files of commit
3095d74 with the pending list of the commit that records it), with flat timing, the scan
simulation, the measurements and the hand-off views on the same databases.
All timing is at the SS corner (0.63 V, 100 C) for setup and the FF corner
for hold, with 5% OCV and the stated uncertainties. The SRAMs have a
typical view only, derated by 10%, so every figure through them is an
estimate.

| Target | Limit | tcr_lane | tcr_top | Run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, on electrical only (28 passed) | runs/031, runs/042 |
| core_clk setup at 1.25 ns, func | 0 ns | +0.189 ns | +0.012 ns at SS | runs/031, runs/042 |
| hold, func and shift | 0 ns | +0.007 ns (FF) | +0.008 ns at FF, in func and shift | runs/031, runs/042 |
| clock spread and port-register skew | registers on port paths within 62.5 ps of the mean | 24 ps at SS | clocks check passes; top registers 537.5 to 642.7 ps at SS, 360.8 to 414.5 ps at FF | runs/031, runs/042 |
| flat timing across the hierarchy | met | | met in func and shift at SS, TT and FF: setup +0.012 ns at SS, hold +0.003 ns at FF (inside the copies +0.007 ns, crossing +0.003 ns, top +0.008 ns) | runs/042 |
| signal slew and capacitance | Liberty's and the SDC's limits | pass | 1 pin over the slew limit, `place14672/A` at 0.353 ns against 0.32 ns at SS (0.324 ns at TT), at the end of a 120 um leg that global route put on M2 in the south strip; none over capacitance (MISS) | runs/041, runs/042, runs/043 |
| static drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.38% VSS (estimate) | 0.46% VDD, 0.55% VSS (estimate) | runs/031, runs/042 |
| DRC and LVS | no error class beyond a stock block's | pass (LVS on metal) | pass (DRC on 396 of 1,980 windows; LVS on metal) | runs/031, runs/042 |
| scan chains | about 700 flops a chain | 8 chains of 523 to 524, shift PASS | 17 core_clk chains of at most 700 and the hclk chain; all 82 chains of the die shift | runs/042 |
| partition utilization | 53% at RTL freeze | 52.9% (55.0% routed) | | runs/038 |
| die area | freeze outline | 14,157 um2 | 188,368 um2 | runs/031, runs/042 |
| channels | at most 12 um | | 11.988 um | runs/042 |
| SLVT share | at most 35% of cells | 6.4% | 3.6% (5.8% for the die) | runs/042 |
| placed instances | corrected plan within 10% (23,300, 54,000, 241,000; first estimate about 210,000) | 23,647 | 57,325 in the top; 246,501 in all without fill, decap and taps | runs/042 |
| merge_per_cycle | at least 1.0 | | 1.000 | tcr_top bench, test=workload |
| lookup_latency_cycles | at most 8 | | 7 | tcr_top bench |
| fifo_read_latency_cycles | at most 1 | 1 | | tcr_lane bench, test=fifo |
| bank_lookups_per_cycle | at least 0.5 | 0.500 | | tcr_lane bench, test=bank |
| raw-trace stages | exactly 2 | | 2 (checked in every top run) | tcr_top bench |
| coverage and mutants | 90% lines and branches; bars of the limits | pass | pass; the two surviving top mutants proved equivalent | runs/014, runs/042 |

## What is closed and what is open

Closed:

- Specification, interface, floorplan, review and integration pages; two
  Murphi models of the context table and its pipeline, passing, with
  their counterexamples turned into testbench cases.
- Full RTL of both levels at full size (eight partitions, 48 macros),
  frozen at commit a122920. The self-checking testbenches of both levels
  pass every run; coverage and mutants pass at both levels and run in CI.
  The two top mutants that survive are proved equivalent at the ports in
  function mode (`make formal`, run 038 on the same RTL). Freeze outline:
  partition 107.676 x 130.41 um core (108.108 x 130.95 um abstract) at
  52.9%, die 985.392 x 191.16 um with channels of 11.988 um, both held by
  the limits' die area goals.
- `tcr_lane`, as the committed partition flow builds it with its 15 ps
  input hold guard (run 029), gives **SIGNOFF PASS** with `--record` (run
  031). Its scan chains shift in simulation, and in flat timing its copies
  keep +0.007 ns of hold at FF. The ECO stage's check finds nothing to
  repair on it (setup +0.188 ns, hold +0.007 ns, no slew or capacitance
  miss), so `make signoff` keeps its final database as built.
- `tcr_top`: the merge tree's hold misses are gone (the flow gives their
  capture registers 15 ps more hold uncertainty, from run 032's
  comparison of estimate and extraction); the crossing misses are gone
  (paths into the partitions are repaired against a 35 ps guard, since
  the partition's view reads hold 7 to 13 ps better than flat timing, run
  034); the raw-trace slices climb the channels on repeaters placed by
  the flow (run 039: global route's slew repairs 666 to 362 and its time
  30 to 16 min, and no slice pin over the limit).
- The ECO stage repairs only the classes that fail on the level's own
  extraction, puts a repeater on a long wire that stays over the slew
  limit, and runs rounds until a check-only pass finds nothing
  (`scripts/eco_rounds.sh`).
- After one ECO round (run 041), the top's whole `signoff` run (run 042)
  passes setup and hold in every mode and corner, and flat timing, both
  scan simulations and the measurements pass.
- `make handoff` writes the views of both levels with a manifest, and
  `make signoff` runs its steps side by side within the machine's threads
  and memory and records each step's wall time.

Open:

- `tcr_top` is not signed off: its whole `signoff` run (run 042) leaves
  `electrical` open on one slew pin, `place14672/A` at 0.353 ns against
  0.32 ns, at the end of a 120 um leg in the south strip. Global route
  put that leg, and four more that missed before the round, on M2, the
  most resistive layer (run 043); the leg passed before the round and
  missed after its route of every net. A second ECO round (run 043)
  buffers the pin, but its 82 touched nets did not route clean alone, and
  a round that routes every net costs 1 h 25 min, so no second round was
  finished before a sign-off run could follow. The committed flow now
  takes 80% of M2 off over the south strip at global route (commit
  0be0e8d, run 045: strip legs over 60 um on M2 from 463 to 33, no
  overflow, same slack), but that was judged at global route only; the
  top of record was built before it, and no top has been routed with it.
  An ECO round's own global route now takes the same setting over the
  strip (`ECO_GLOBAL_ROUTE_TCL`), so that a round's new and repaired nets
  keep off M2 there as well. The pending row of this pin was taken out
  for a release run of `make signoff` from a clean clone of commit
  4fefcf5, which builds a top with both steps; until that run's record
  lands, this pin is still the top's one known miss.
- The top's flow left one hold miss before its ECO round in run 039,
  `u_steer.bank_q[0]` at -3.4 ps, a steer-stage register that was not on
  the flow's list of guarded capture registers (run 047); that one miss
  made the round repair 1,956 endpoints to its 15 ps margin. The release
  run's top (run 046) missed instead on 23 input registers of the merge
  tree's second level (down to -9.5 ps), also unguarded. Both groups are
  on the list in the flow after commit 4fefcf5; no top has been built
  with them yet. A guard on every register stalled global route's hold
  repair (run 049).
- A round that routes only the touched nets has not routed clean: run 040
  (one new repeater: 3 violations kept through the passes), run 041
  (11,242 touched nets: 12,510 violations at 30% of the first pass) and
  run 043 (82 touched nets: 1,399 violations after the first pass). The
  ECO stage therefore routes every net again in each round (1 h 13 min
  on the top at 12 threads); the touched-net route stays in
  `flow/common/eco_route.sh` for trials (`ECO_ROUTE_MAX_NETS`).
- `make signoff` has not run as one piece from a clean clone in this
  form. From the step times of runs 029, 033, 039, 041 and 042 its
  critical path is about 6 h 4 min with one ECO round on the top
  (partition 62 min, top 2 h 25 min, top ECO round and check 1 h 35 min,
  top sign-off 55 min), over the six hours aimed at; a second round would
  add 1 h 25 min.
- Release 1.0 has not been cut, and the hand-off views were built only
  from the chain of record in the build folder (`make handoff`), not from
  a clean clone.
- DRC's unjudged markers fall in 18 stock-block rules. The eighteenth,
  M1.S.4-5, is one marker where the router's via lands on pin A2 of a
  stock `AO31x2` cell (run 035); it was not fixed.

## Using the repository

The build needs these installed tools: Yosys 0.69 (with `read_slang`),
OpenROAD 26Q2 with OpenSTA 3.1.0, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator 5.046, Icarus Verilog 13.0, SymbiYosys 0.68, KLayout 0.30.8,
Python 3.11 and the ASAP7 kit under `$PDK_ROOT`. It also needs `signoff`
1.6d, the sign-off command, which judges every level; only its
`SIGNOFF PASS` counts as signed off. The Murphi models need the Debian
package `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, function checks of both levels (bench, coverage, mutants), the reference model's self-test, the withdrawn-macro test, the four-state reset check, the partition flow through placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | every level from synthesis to GDS with its ECO rounds, the partition's views, `signoff` on both levels, the project's own checks (scan shift simulation of both levels, four-state reset check, flat timing, measurements, mutant proofs) and the hand-off views, with independent steps side by side within 15 threads and 44 GB (`scripts/run_steps.py`, wall times in `build/checks/steps.tsv`); it takes hours and runs outside CI |
| `make release` | `signoff --release` on the build that `make signoff SIGNOFF_FLAGS=--record` left, the partition first, then the top; a release compares its figures with that record, and `signoff` refuses `--release` and `--record` in one run |
| `make tcr_lane-final`, `make tcr_lane-views` | the partition to GDS, and its LEF abstract and SS, TT and FF timing views, each corner in a session of its own |
| `make tcr_top-final` | the top to GDS on the partition's views |
| `make tcr_top-eco`, `make tcr_lane-eco` | one ECO round on a routed level: repair of the classes that fail on the final report's extraction, with every existing cell locked, and a repeater on each long wire still over the slew limit; detailed route of every net again (the touched nets alone only when `ECO_ROUTE_MAX_NETS` is set above their number, which has not routed clean); then the final report and GDS again. A level that passes gets no round |
| `scripts/eco_rounds.sh LEVEL N` | ECO rounds on a level until one finds nothing to repair, at most N rounds and a check-only pass (`ECO_CHECK_ONLY=1`) |
| `make handoff` | the hand-off views of both levels from the routed databases in `build/handoff`: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, stand-alone SDC for func and shift, the kit set-up script and a manifest |
| `make tcr_top-net-names` | renames the nets that a database built before commit d93dfc4 named as their buffers, then the final report and GDS again |
| `scripts/flat_timing.sh` | flat timing of the top with both netlists and every copy's SPEF, one corner a session |
| `scripts/measure.sh` | utilization, channels, SLVT share, clock insertion and skew, instance counts |
| `scripts/scan_shift_sim.sh tcr_lane` or `tcr_top` | scan shift through every chain of a level |
| `make formal` | the equivalence proofs of the two surviving top mutants |
| `make model` | the two Murphi models |

`build/` holds everything that is built. CI runs `.ci/run`, which calls
`make ci` and ends with a line `N passed, N failed`.

## Documents

| Page | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: levels, clocks, data flow, merge tree, context bank, latency, throughput |
| `doc/interface.rst` | every port and register, bit layouts, frame rules, table rules, resets |
| `doc/floorplan.rst` | outlines, band and strip wire counts, pins, power grid and bumps, clock entry |
| `doc/protocol_models.rst` | the Murphi models of the context table and its pipeline |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |
| `doc/integration.rst` | the integrator's guide: views, outline and pins, clocks, resets, port budgets, scan, power, measured performance |
| `runs/` | the runs table, the sign-off figures (`signoff.csv`) and a record of each run that decided something |
