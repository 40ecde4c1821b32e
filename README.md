# Yarraman-TCR correlator

The correlator taps the eight lanes of a x4 SAS-4 wide link in both
directions. It delineates SSP frames, checks their CRC-32, stamps each start
of frame with a 48-bit time base, and merges the frame descriptors of all
lanes into one stream ordered by timestamp. A 4,096-exchange context table
follows every exchange from COMMAND to RESPONSE and emits latency records
and a latency histogram. The block is built in ASAP7 at 800 MHz as one top
level, `tcr_top`, around eight copies of the partition `tcr_lane`, each with
six `fakeram_256x64` macros (48 in all).

![tcr_top routed, run 062](runs/062-top-routed.png)

The routed top level of run 062, after its ECO round: the
eight partitions in one row, the north band with the merge tree above
them, the south strip below, the AHB-Lite block at the west end, and the
raw-trace slices climbing the channel east of each partition. The routed
partition (run 029, rebuilt unchanged in run 062) is in
`runs/029-lane-routed.png`: the six SRAMs stand at the west and east
edges with their pin edges facing the logic between them.

**Release 1.1 is commit 0e0e4cb, built by `make signoff` from a clean
clone of commit 59d5382, whose layout inputs are the same.** Both levels
give SIGNOFF PASS with `--record` and at the release bars (run 055). Run
056, `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
39499a0, which has the same layout inputs and `signoff/pending`, rebuilt
the same top database bit for bit and ended in SIGNOFF PASS at both levels
by itself, in one piece. Release 1.0 (commit 4fefcf5, run 046) failed
sign-off at the top on one hold endpoint and is superseded.

**Run 058 at commit 1bfc431 was the chain of record for the slave before
its repair**: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of that commit, the first with
the ECO stage that routes only a round's touched nets (commit b5816a5). It
ran in one piece in 4 h 33 min and ended in SIGNOFF PASS at both levels
with every own step passing; both levels then passed `signoff --release`
on the same build (29 passed at the partition, 30 at the top, lock and
record compared). Its top differs from release 1.1's only by the ECO
round: 24 cells and their routes, against 1,847 cells and a route of
every net. Later commits (36759d3, db04f2b, cfa1361) change what the final
reports write and the thread counts of `make signoff`; on the partition
neither changed a database (run 059), and the top has not been rebuilt
with them.

**The RTL of the top changed after run 058** (commit 77f5aa2, the AHB-Lite
slave's reset, and commit e7ccb31, which cuts the request to `core_clk` by
`hresetn` only outside `test_mode`; the partition's RTL did not change),
so release 1.1 and run 058 hold the slave before that repair. **The chain
of record is now run 062 at commit e7ccb31**: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of that commit ran in one
piece in 5 h 53 min and ended in **SIGNOFF PASS at both levels** with
`--record` (28 passed at the partition, 29 at the top), and both levels
then passed `signoff --release` on that build (29 passed at the
partition, 30 at the top, lock and record compared). One own step
failed: flat timing misses hold at FF by 2.8 ps on nine crossing
endpoints (see Open), so `make signoff` as a whole failed. Commit
3e0eb45 changes the top's flow for that miss (see Open); no layout of it
has ended yet.

## Targets and results

The figures come from run 062 (commit e7ccb31): `make signoff
SIGNOFF_FLAGS=--record` from a clean clone, which built both levels from
RTL to GDS, gave the top one ECO round, ran `signoff` at both levels and
the project's own checks, all in one piece. A row that names another run
gives that run's figure; run 058 (commit 1bfc431) holds the slave before
its repair and was laid out the same way. The partition equals the partition of
record (run 029): its figures are run 031's to the last digit.
All timing is at the SS corner (0.63 V, 100 C) for setup
and the FF corner for hold, with 5% OCV and the stated uncertainties. The
SRAMs have a typical view only, derated by 10%, so every figure through
them is an estimate.

| Target | Limit | tcr_lane | tcr_top | Run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 passed) and at the release bars (29 passed) | SIGNOFF PASS with `--record` (29 passed) and at the release bars (30 passed, lock and record compared) | runs/062 |
| core_clk setup at 1.25 ns, func | 0 ns | +0.189 ns | +0.0254 ns at SS | runs/062 |
| hold, func and shift | 0 ns | +0.007 ns (FF) | +0.0040 ns at FF; +0.0116 ns at TT, +0.0138 ns at SS | runs/062 |
| clock spread and port-register skew | registers on port paths within 62.5 ps of the mean | 24 ps at SS | clocks check passes: port registers within 28.5 ps of the mean at SS; top registers 599.2 to 660.7 ps at SS, 373.9 to 417.2 ps at FF | runs/031, runs/058 |
| flat timing across the hierarchy | met | | **not met**: setup met in func and shift at every corner (+0.025 ns at SS); hold at FF -0.0028 ns on 9 crossing endpoints (`g_lane[2]` record register into `u_rec_collect.g_bank[2].data_q`), inside the copies +0.007 ns, top +0.004 ns | runs/062 |
| signal slew and capacitance | Liberty's and the SDC's limits | pass | pass: worst slew 0.292 ns at SS against 0.32 ns; none over capacitance | runs/062 |
| static drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.38% VSS (estimate) | 0.48% VDD, 0.52% VSS (estimate) | runs/031, runs/062 |
| DRC and LVS | no error class beyond a stock block's | pass (LVS on metal) | pass (DRC on 396 of 1,980 windows; LVS on metal) | runs/031, runs/062 |
| scan chains | about 700 flops a chain | 8 chains of 523 to 524, shift PASS | 17 core_clk chains of at most 700 and the hclk chain; all 82 chains of the die shift | runs/058 |
| partition utilization | 53% at RTL freeze | 52.9% (55.0% routed) | | runs/058 |
| die area | freeze outline | 14,157 um2 | 188,368 um2 | runs/058 |
| channels | at most 12 um | | 11.988 um | runs/058 |
| SLVT share | at most 35% of cells | 6.4% | 3.9% (5.8% for the die) | runs/058 |
| placed instances | corrected plan within 10% (23,300, 54,000, 241,000; first estimate about 210,000) | 23,647 | 56,850 in the top; 246,026 in all without fill, decap and taps | runs/062 |
| merge_per_cycle | at least 1.0 | | 1.000 | tcr_top bench, test=workload |
| lookup_latency_cycles | at most 8 | | 6 | tcr_top bench |
| fifo_read_latency_cycles | at most 1 | 1 | | tcr_lane bench, test=fifo |
| bank_lookups_per_cycle | at least 0.5 | 0.500 | | tcr_lane bench, test=bank |
| raw-trace stages | exactly 2 | | 2 (checked in every top run) | tcr_top bench |
| `make signoff` wall time | at most six hours on this machine kind (15 cores, 48 GiB) | | 5 h 53 min in run 062 on an AMD EPYC (the ECO stage routed every net again: 2 h 00 min); 4 h 33 min in run 058 on an earlier machine | runs/058, runs/062 |
| coverage and mutants | 90% lines and branches; bars of the limits | pass | pass; the two surviving top mutants proved equivalent | runs/014, runs/058 |

## What is closed and what is open

Closed:

- Specification, interface, floorplan, review and integration pages; two
  Murphi models of the context table and its pipeline, passing, with
  their counterexamples turned into testbench cases.
- Full RTL of both levels at full size (eight partitions, 48 macros),
  frozen at commit a122920 and changed twice since, for the AHB-Lite
  slave's reset. At commit 77f5aa2: the tests of a reset run that commit
  1155ff2 added failed on the frozen RTL (a write cut by `hresetn` landed
  data the master no longer drove, `ahb_hreadyout` was low in reset, and
  core registers answered ERROR after `hresetn` alone) and pass on the
  repair. At commit e7ccb31: the request cut by `hresetn` acts only
  outside `test_mode`, because in shift mode the pin's path into the
  `core_clk` synchroniser cannot meet the limits (run 061's sign-off).
  The top testbench's test of `hresetn` in `test_mode` capture (commit
  35e2e21) kills the mutant that removes `test_mode` from that cut.
  The partition's RTL did not change. The self-checking testbenches of both levels
  pass every run; coverage and mutants pass at both levels and run in CI.
  The two top mutants that survive are proved equivalent at the ports in
  function mode (`make formal`, passing again in run 062). Freeze outline:
  partition 107.676 x 130.41 um core (108.108 x 130.95 um abstract) at
  52.9%, die 985.392 x 191.16 um with channels of 11.988 um, both held by
  the limits' die area goals.
- Run 058: `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
  commit 1bfc431 ran in one piece, with no stop, resume or change and
  nothing heavy beside it, and ended with every step passing in 4 h 33 min:
  both levels built to GDS, the top's ECO round (then a check that found
  nothing), SIGNOFF PASS at `tcr_lane` and `tcr_top`, and every own step:
  scan shift simulation of both levels, four-state reset check, flat
  timing, measurements, mutant proofs and the hand-off views (31 files).
  Runs 055 and 056, with release 1.1's ECO stage, took about 5 h 0 min
  and 5 h 58 min.
- The ECO stage routes only a round's touched nets, with every other net
  held as fixed special wiring, and cuts the loads of short high-fanout
  nets over the slew limit into groups. In run 058 the top's round (12
  repeaters for the groups of three high-fanout nets, 2 slew buffers, 10
  hold buffers; 254 nets touched) took 25 min 23 s at 12 threads, 12 min
  19 s of it the route and nearly 10 min the final report; the stage with
  its check took 27 min 47 s, against 1 h 25 min to 1 h 43 min for a round
  that routed every net.
- `tcr_lane`: **SIGNOFF PASS** with `--record` (28 passed) and at the
  release bars (29 passed, lock and record compared). The rebuilt
  partition equals the partition of record; the ECO stage finds nothing
  to repair on it. Its scan chains shift in simulation, and in flat
  timing its copies keep +0.007 ns of hold at FF.
- `tcr_top`: **SIGNOFF PASS** with `--record` (29 passed) in run 062:
  setup +0.0254 ns, hold +0.0040 ns, worst slew 0.292 ns, DRC, LVS, ir
  (0.48% and 0.52%), clocks, crossings, levels and goals. Run 061's
  shift-mode path from `hresetn` is gone. It also passed the release
  bars on the same build (30 passed, lock and record compared).
- The classes that the top's sign-off missed before are fixed in the
  flow at their causes: the merge tree's hold (run 032), the crossing
  hold (run 034), the raw-trace slew (run 039), the south strip's M2 legs
  (run 045), the ECO check's port reference pin, which gave release 1.0
  its hold miss (commit 5b0e38c, run 052), and the long two-pin legs from
  placement buffers, which gave run 052 its slew miss (commit 59d5382,
  runs 054 and 055: every two-pin net over 100 um gets BUFx8 repeaters
  before global route; no such leg was over the limit in run 055).

Open:

- Flat timing fails in run 062: hold at FF is -0.0028 ns in func and
  shift on 9 crossing endpoints, from partition 2's record register
  (`g_lane[2].u_lane/rec_data[*]_reg`) into the top's record collector
  (`u_rec_collect.g_bank[2].data_q[*]_reg`). The miss stands in
  `signoff/pending`. The partition's timing view holds each output's
  clock-to-output arc from its late analysis, which the top's 0.95 early
  derate shortens too little, so sign-off and the ECO check read hold out
  of a partition about 20 ps better at FF than flat timing does. From
  commit 3e0eb45 the flow and the ECO check time those arcs early at 0.81
  of the view (`PARTITION_OUTPUT_DERATE`), and the partition's views step
  checks every output's early arrival against that figure. No top has
  been laid out with it yet. Sign-off still reads the views without it.
- Run 062's ECO round (18 cells, 146 nets, for hold -10.1 ps at FF and 65
  slew pins) met a held route that left one M2 spacing marker between two
  nets, so the stage routed every net again as scripted (5,509 s); the
  stage took 2 h 00 min, against 17 min 23 s in run 061. The cause of the
  held route's marker was not read. The high-fanout slew class of runs
  055 to 058 came back (one net of 108 loads).
- The top still needs an ECO round after its layout. Before the round,
  run 058's top (the same routed database as runs 055 and 056) had hold
  at -2.7 ps at FF (worst at `g_strip[0].u_strip.rst_n_reg/SI`) and 79
  slew pins, 78 of them on the loads of three nets of 72 to 100 loads
  behind BUFx10 placement buffers (worst 0.367 ns). The layout does not
  prevent that high-fanout class; the round repairs it. A fanout limit
  in placement's repair was weighed and not tried: of 669 signal nets
  with more than 24 loads (62 with more than 64), only these three are
  over the limit on extraction (run 058's record).
- The top's sign-off hold at FF is thin: +0.0040 ns in run 062 and
  +0.0028 ns in run 058, where the ECO round repaired to its 5 ps margin
  on its own reading. Release 1.1's round of every net, with a 15 ps
  margin, left +0.0088 ns.
- The ECO round without the flow's drop analysis and metrics report
  (commits 36759d3 and db04f2b) was first timed on a top in run 061: 895
  s for a round of 50 nets, against 25 min 23 s for run 058's round of 254
  nets with them; the two rounds differ in size, so the saving alone is
  not measured.
- `make signoff` ran in one piece on the machine it runs on now (an AMD
  EPYC of the usual kind) in run 062, in 5 h 53 min, only just within
  six hours and with the failed flat-timing step; the ECO stage's route
  of every net took 1 h 32 min of it. Run 058 took 4 h 33 min on an
  earlier machine.
- The unit testbench of the AHB-Lite slave, `tb/unit/ahb_regs_unit_tb.sv`,
  passes on the present RTL (3,229 checks, Icarus seeds 1 to 60 and
  Verilator seeds 1 to 20), wired as the top wires the slave, with its
  first transfer after `hresetn` at the fourth edge that samples the pin
  high. No target runs it, and it ends with a PASS or FAIL line but exits
  0 either way. Each run sweeps the core reset against a write at one
  phase of `hclk` to `core_clk` only.
- In the top testbench's test of a write cut by `hresetn`, the CTRL phase
  cannot fail: CTRL has one bit, so whatever the slave took reads as the
  old or the written value. Only its TIMEOUT phase can catch the fault.
- The testbenches run without delays, so none shows a slave register that
  samples `hresetn` falling inside its setup window and enters reset one
  `hclk` edge later. Against that case the request level to `core_clk` is
  cut by the pin itself outside `test_mode`, the request fields are read only while it is
  high, and the pin's paths are bounded at 1,250 ps. This rests on
  reasoning, not on a simulation.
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
| `make tcr_top-eco`, `make tcr_lane-eco` | one ECO round on a routed level: repair of the classes that fail on the final report's extraction, with every existing cell locked, the loads of each short high-fanout net over the slew limit cut into groups behind repeaters, and a repeater on each long wire still over the slew limit; detailed route of the touched nets alone with every other net held as it was routed (`flow/common/eco_route_held.tcl`), or of every net when more than 2,000 nets were touched or the held route fails; then the final report and GDS again. A level that passes gets no round |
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
