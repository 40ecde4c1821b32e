# Yarraman-TCR correlator

The correlator taps the eight lanes of a x4 SAS-4 wide link in both
directions. It delineates SSP frames, checks their CRC-32, stamps each start
of frame with a 48-bit time base, and merges the frame descriptors of all
lanes into one stream ordered by timestamp. A 4,096-exchange context table
follows every exchange from COMMAND to RESPONSE and emits latency records
and a latency histogram. The block is built in ASAP7 at 800 MHz as one top
level, `tcr_top`, around eight copies of the partition `tcr_lane`, each with
six `fakeram_256x64` macros (48 in all).

![tcr_top routed, run 046](runs/046-top-routed.png)

The routed top level of release 1.0 (run 046, after its ECO round): the
eight partitions in one row, the north band with the merge tree above
them, the south strip below, the AHB-Lite block at the west end, and the
raw-trace slices climbing the channel east of each partition. The routed
partition (run 029, rebuilt unchanged in run 046) is in
`runs/029-lane-routed.png`: the six SRAMs stand at the west and east
edges with their pin edges facing the logic between them.

**Release 1.0 is commit 4fefcf5. The design is not signed off:**
`tcr_lane` gives SIGNOFF PASS at the release bars, and `tcr_top` gives
SIGNOFF FAIL on one hold endpoint at FF, -0.0025 ns from `scan_in[65]`
(run 046). A later top with the ECO stage of commit 5b0e38c (run 052) no
longer misses hold, but still fails sign-off on one slew pin (listed in
`signoff/pending`).

## Targets and results

The figures come from the release run (run 046): `make signoff` from a
clean clone of commit 4fefcf5, which built both levels from RTL to GDS,
gave the top one ECO round and ran the project's own checks, followed by
`signoff` with `--record` and then with `--release` at both levels on
the same build. The partition it built equals the partition of record
(run 029): its figures are run 031's to the last digit. All timing is at
the SS corner (0.63 V, 100 C) for setup and the FF corner for hold, with
5% OCV and the stated uncertainties. The SRAMs have a typical view only,
derated by 10%, so every figure through them is an estimate.

| Target | Limit | tcr_lane | tcr_top | Run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, also at the release bars (29 passed) | SIGNOFF FAIL on `slack` only (28 passed), one hold endpoint at FF (MISS) | runs/046 |
| core_clk setup at 1.25 ns, func | 0 ns | +0.189 ns | +0.010 ns at SS | runs/046 |
| hold, func and shift | 0 ns | +0.007 ns (FF) | -0.0025 ns at FF on 1 of 25,556 endpoints, `scan_in[65]` to `g_strip[0].u_strip.rst_n_reg/SI`, in func and shift; +0.003 ns at TT, +0.011 ns at SS (MISS) | runs/046 |
| clock spread and port-register skew | registers on port paths within 62.5 ps of the mean | 24 ps at SS | clocks check passes: port registers within 37.2 ps of the mean at SS; top registers 595.5 to 671.6 ps at SS, 371.0 to 424.8 ps at FF | runs/031, runs/046 |
| flat timing across the hierarchy | met | | met in func and shift at SS, TT and FF: setup +0.010 ns at SS, hold +0.005 ns at FF (inside the copies +0.007 ns, crossing +0.007 ns, top +0.005 ns) | runs/046 |
| signal slew and capacitance | Liberty's and the SDC's limits | pass | pass: worst slew 0.297 ns at SS against 0.32 ns; none over capacitance | runs/046 |
| static drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.38% VSS (estimate) | 0.45% VDD, 0.47% VSS (estimate) | runs/031, runs/046 |
| DRC and LVS | no error class beyond a stock block's | pass (LVS on metal) | pass (DRC on 396 of 1,980 windows; LVS on metal) | runs/031, runs/046 |
| scan chains | about 700 flops a chain | 8 chains of 523 to 524, shift PASS | 17 core_clk chains of at most 700 and the hclk chain; all 82 chains of the die shift | runs/046 |
| partition utilization | 53% at RTL freeze | 52.9% (55.0% routed) | | runs/038 |
| die area | freeze outline | 14,157 um2 | 188,368 um2 | runs/046 |
| channels | at most 12 um | | 11.988 um | runs/046 |
| SLVT share | at most 35% of cells | 6.4% | 3.3% (5.7% for the die) | runs/046 |
| placed instances | corrected plan within 10% (23,300, 54,000, 241,000; first estimate about 210,000) | 23,647 | 57,324 in the top; 246,500 in all without fill, decap and taps | runs/046 |
| merge_per_cycle | at least 1.0 | | 1.000 | tcr_top bench, test=workload |
| lookup_latency_cycles | at most 8 | | 7 | tcr_top bench |
| fifo_read_latency_cycles | at most 1 | 1 | | tcr_lane bench, test=fifo |
| bank_lookups_per_cycle | at least 0.5 | 0.500 | | tcr_lane bench, test=bank |
| raw-trace stages | exactly 2 | | 2 (checked in every top run) | tcr_top bench |
| coverage and mutants | 90% lines and branches; bars of the limits | pass | pass; the two surviving top mutants proved equivalent | runs/014, runs/046 |

## What is closed and what is open

Closed:

- Specification, interface, floorplan, review and integration pages; two
  Murphi models of the context table and its pipeline, passing, with
  their counterexamples turned into testbench cases.
- Full RTL of both levels at full size (eight partitions, 48 macros),
  frozen at commit a122920. The self-checking testbenches of both levels
  pass every run; coverage and mutants pass at both levels and run in CI.
  The two top mutants that survive are proved equivalent at the ports in
  function mode (`make formal`, passing again in run 046). Freeze outline:
  partition 107.676 x 130.41 um core (108.108 x 130.95 um abstract) at
  52.9%, die 985.392 x 191.16 um with channels of 11.988 um, both held by
  the limits' die area goals.
- Release run (run 046): `make signoff` from a clean clone of commit
  4fefcf5 built both levels to GDS and ran every own check in 4 h 38 min,
  with one ECO round on the top (1 h 22 min); with the top's sign-off run
  (42 min) in its planned place it would end at about 5 h 5 min, within
  the six hours aimed at. Its own steps all passed: scan shift simulation of both levels,
  four-state reset check, flat timing, measurements, mutant proofs and
  the hand-off views (31 files). Only its two sign-off steps failed, at
  once, because `signoff` refuses `--release` and `--record` in one run;
  they were run by hand on the same build, `--record` first and then
  `--release` (`make release` runs the second pair since).
- `tcr_lane`: **SIGNOFF PASS** at the release bars (run 046, 29 passed,
  its figures equal to the record of run 031). The rebuilt partition
  equals the partition of record; the ECO stage finds nothing to repair
  on it. Its scan chains shift in simulation, and in flat timing its
  copies keep +0.007 ns of hold at FF.
- `tcr_top`, in run 046: every check but `slack` passes (28 in all,
  among them electrical, clocks, DRC, LVS, ir at 0.45%/0.47%, levels and
  goals), and within `slack` every setup item and every hold item but
  the one below. The south strip's slew misses of runs 041 to 043 are
  gone (80% less M2 over the strip at global route and in the ECO round's
  own global route). Flat timing passes every mode and corner. The merge tree's earlier hold misses (run 032),
  the crossing misses (run 034) and the raw-trace slew (run 039) stay
  fixed in the flow.
- The ECO stage repairs only the classes that fail on the level's own
  extraction and runs rounds until a check-only pass finds nothing
  (`scripts/eco_rounds.sh`); in run 046 one round took the top from hold
  -0.0095 ns and one slew pin to nothing it could see.

Open:

- `tcr_top` is not signed off. Release 1.0 (run 046) missed hold by
  0.0025 ns at FF on one endpoint, `scan_in[65]` to
  `g_strip[0].u_strip.rst_n_reg/SI`, which its ECO round did not see. The
  cause was found in run 052: the ECO check read the SDC before the final
  report's SPEF, so `at_mean_arrival` picked the port budgets' reference
  register on clock wires without parasitics. In run 052 that register
  stood 22 ps before the mean clock arrival at FF and 28 ps at SS, and in
  run 046 18.7 ps after sign-off's. From commit 5b0e38c the ECO check
  reads the SDC after the SPEF, and the port hold guard that stood in for
  the error is gone. On run 052's top, built by the flow of c611f24 with
  one ECO round at 5b0e38c, sign-off finds hold passing everywhere
  (+0.0086 ns at FF) and setup at +0.0415 ns. It still gives SIGNOFF FAIL,
  on one slew pin, `u_offset_history.now_q[20]_reg/D`, at 0.384 ns
  against 0.32 ns (`signoff/pending`). Every top build has left one such
  pin on `u_offset_history.now_q`. It is a 45 fF net from a placement
  buffer in the south strip up 138 um to the register in the north band,
  with no repeater, and an ECO round that buffers it and routes every net
  again leaves another. It has not been fixed.
- Run 052 is not a release run. Its top detailed route was killed once for
  want of memory and resumed, its ECO stage changed during the run, and
  its second ECO round (for the slew pin) was stopped for time. Release
  1.0 stays at commit 4fefcf5, with run 046's figures in the table above
  and in `runs/signoff.csv`.
- The top's flow leaves a few hold misses at FF before its ECO round, each
  build in another unguarded group of the top's registers
  (`u_steer.bank_q[0]` at -3.4 ps in run 039, run 047;
  `u_merge_tree.g_level2[0].u_node.left_entry` down to -9.5 ps on 23
  endpoints in run 046), and each makes the round repair about 2,000
  endpoints to its 15 ps margin and route every net again. Both groups
  are guarded in the flow after commit 4fefcf5 (commits 17458a0 and
  93ff95e). Run 052, built with both guards, left 5 endpoints under zero
  before its round, all on input paths (worst -10.9 ps,
  `u_offset_history.value_q[14]_reg/D` from `tbase_value[14]`), and the
  round still repaired 1,865 endpoints to its margin. A guard on every
  register stalled global route's hold repair (run 049).
- A round that routes only the touched nets has not routed clean in five
  attempts on three principles: with the kept nets' guides cleared (run 040:
  one repeater, 3 violations kept through the passes; run 041: 11,242
  nets, 12,510 violations at 30% of the first pass; run 043: 82 nets,
  1,399 after the first pass) and with every guide kept, the router's own
  incremental mode (run 048 on the partition: 307 violations after two
  passes, then DRT-1231 on an untouched pin), and with every kept net held
  as fixed special wiring (run 053 on the partition: kept wiring unchanged
  and no DRT-1231, but 6 to 8 violations after five passes, and no faster
  than the route of every net). The ECO stage routes every
  net again in each round (1 h 9 min of route in run 046's round), so a
  round on the top takes 1 h 21 min, not the half hour aimed at.
- Release 1.0 went out from run 046's build with the top not signed off.
  Its hand-off views were built by that run from the clean clone.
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
