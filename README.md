# Yarraman-TCR correlator

The correlator taps the eight lanes of a x4 SAS-4 wide link in both
directions. It delineates SSP frames, checks their CRC-32, stamps each start
of frame with a 48-bit time base, and merges the frame descriptors of all
lanes into one stream ordered by timestamp. A 4,096-exchange context table
follows every exchange from COMMAND to RESPONSE and emits latency records
and a latency histogram. The block is built in ASAP7 at 800 MHz as one top
level, `tcr_top`, around eight copies of the partition `tcr_lane`, each with
six `fakeram_256x64` macros (48 in all).

![tcr_top routed, run 063](runs/063-top-routed.png)

The routed top level of run 063, after its ECO round: the eight partitions
in one row, the north band with the merge tree above them, the south strip
below, the AHB-Lite block at the west end, and the raw-trace slices
climbing the channel east of each partition. The routed partition is in
`runs/029-lane-routed.png`: the six SRAMs stand at the west and east edges
with their pin edges facing the logic between them.

**Release 1.2 is commit 2cd7943.** It was built by run 063, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 3e0eb45, whose layout
inputs are the same. The run went in one piece in 4 h 05 min and every
step passed: SIGNOFF PASS at `tcr_lane` (28 passed) and `tcr_top` (29
passed), flat timing, scan shift of both levels, the four-state reset
check, measurements, mutant proofs and the hand-off views.
At commit 2cd7943, `make release`'s two commands on that build gave
SIGNOFF PASS at the release bars at both levels (29 passed at the
partition, 30 at the top, lock and record compared).
The hand-off views were written on that build at commit 2cd7943.
Release 1.1 (commit 0e0e4cb) holds the AHB-Lite slave before its reset
repair and is superseded.

## Targets and results

The figures come from run 063 (commit 3e0eb45, release 1.2): `make signoff
SIGNOFF_FLAGS=--record` from a clean clone, which built both levels from
RTL to GDS, gave the top its ECO round, ran `signoff` at both levels and
the project's own checks, all in one piece. A row that names another run
gives that run's figure. The partition equals the partition of record
(run 029), so its figures are run 031's to the last digit. All timing is at
the SS corner (0.63 V, 100 C) for setup and the FF corner for hold, with 5%
OCV and the stated uncertainties. The SRAMs have a typical view only,
derated by 10%, so every figure through them is an estimate.

| Target | Limit | tcr_lane | tcr_top | Run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--record` (28 passed) and at the release bars (29 passed) | SIGNOFF PASS with `--record` (29 passed) and at the release bars (30 passed, lock and record compared) | runs/063 |
| core_clk setup at 1.25 ns, func | 0 ns | +0.189 ns | +0.0067 ns at SS | runs/063 |
| hold, func and shift | 0 ns | +0.007 ns (FF) | +0.0051 ns at FF; +0.0103 ns at TT, +0.0136 ns at SS | runs/063 |
| clock spread and port-register skew | registers on port paths within 62.5 ps of the mean | 24 ps at SS | clocks check passes: port registers within 42.9 ps of the mean at SS; top registers 590.4 to 668.4 ps at SS, 366.5 to 421.9 ps at FF | runs/031, runs/063 |
| flat timing across the hierarchy | met | | met in func and shift at every corner: setup +0.007 ns at SS; hold at FF +0.005 ns (inside the copies +0.007 ns, crossings between a partition and the top +0.013 ns, the top's own paths +0.005 ns) | runs/063 |
| signal slew and capacitance | Liberty's and the SDC's limits | pass | pass: worst slew 0.3035 ns at FF against 0.32 ns; none over capacitance | runs/063 |
| static drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.38% VSS (estimate) | 0.46% VDD, 0.52% VSS (estimate) | runs/031, runs/063 |
| DRC and LVS | no error class beyond a stock block's | pass (LVS on metal) | pass (DRC on 396 of 1,980 windows; LVS on metal) | runs/031, runs/063 |
| scan chains | about 700 flops a chain | 8 chains of 523 to 524, shift PASS | 17 core_clk chains of 678 or 679 and the hclk chain of 126; all 82 chains of the die shift | runs/063 |
| partition utilization | 53% at RTL freeze | 52.9% (55.0% routed) | | runs/063 |
| die area | freeze outline | 14,157 um2 | 188,368 um2 | runs/063 |
| channels | at most 12 um | | 11.988 um | runs/063 |
| SLVT share | at most 35% of cells | 6.4% | 4.1% (5.9% for the die) | runs/063 |
| placed instances | corrected plan within 10% (23,300, 54,000, 241,000; first estimate about 210,000) | 23,647 | 58,499 in the top; 247,675 in all without fill, decap and taps | runs/063 |
| merge_per_cycle | at least 1.0 | | 1.000 | tcr_top bench, test=workload |
| lookup_latency_cycles | at most 8 | | 6 | tcr_top bench |
| fifo_read_latency_cycles | at most 1 | 1 | | tcr_lane bench, test=fifo |
| bank_lookups_per_cycle | at least 0.5 | 0.500 | | tcr_lane bench, test=bank |
| raw-trace stages | exactly 2 | | 2 (checked in every top run) | tcr_top bench |
| `make signoff` wall time | at most six hours on this machine kind (15 cores, 48 GiB) | | 4 h 05 min on an AMD EPYC (the top's ECO stage 21 min 36 s) | runs/063 |
| coverage and mutants | 90% lines and branches; bars of the limits | pass | pass; the two surviving top mutants proved equivalent | runs/014, runs/063 |

## What is closed and what is open

Closed:

- Specification, interface, floorplan, review and integration pages; two
  Murphi models of the context table and its pipeline, passing, with
  their counterexamples turned into testbench cases.
- Full RTL of both levels at full size (eight partitions, 48 macros),
  frozen at commit a122920. The top's AHB-Lite slave reset changed since,
  at commit 77f5aa2 for tests of a reset run that failed on the frozen RTL,
  and at commit e7ccb31 for a shift-mode path that sign-off failed; the
  partition's RTL did not change. The self-checking testbenches of both
  levels pass; coverage and mutants pass at both levels and run in CI. The
  two top mutants that survive are proved equivalent at the ports in
  function mode (`make formal`). Freeze outline: partition 107.676 x
  130.41 um core (108.108 x 130.95 um abstract) at 52.9%, die 985.392 x
  191.16 um with channels of 11.988 um, both held by the limits' die area
  goals.
- Release 1.2 (run 063): `make signoff SIGNOFF_FLAGS=--record` from a
  clean clone ran in one piece, with every step passing, in 4 h 05 min;
  both levels give SIGNOFF PASS with `--record` and at the release bars;
  the hand-off views (34 files, manifest at commit 2cd7943) come from
  that build.
- Hold out of a partition is timed at the top as flat timing sees it. A
  partition's timing view holds one clock-to-output arc per output from
  its late analysis, and its early arrival is 0.835 to 0.871 of that arc
  (run 063, every output at every corner), so the top's 0.95 early derate
  alone reads hold out of a partition 10 to 20 ps better than flat timing.
  The top's flow and its ECO check derate those arcs early by 0.81
  (`PARTITION_OUTPUT_DERATE` in `flow/common/settings.mk`, read by
  `flow/tcr_top/func.sdc`), and the partition's views step writes each
  output's early and late arrival (`views/tcr_lane_CORNER.outputs.txt`,
  listed in the hand-off manifest) and fails when one comes within 3 ps of
  that derate (least margin 6.9 ps at FF in run 063). `signoff` and flat
  timing read the views and the netlists without that derate.
- The ECO stage routes only a round's touched nets, with every other net
  held as fixed special wiring, and cuts the loads of short high-fanout
  nets over the slew limit into groups. In run 063 the top's round (15
  cells, 106 nets) routed clean in 801 s and the stage with its check took
  21 min 36 s.
- `tcr_lane`: the rebuilt partition equals the partition of record; the
  ECO stage finds nothing to repair on it; its scan chains shift in
  simulation.
- The classes that the top's sign-off or flat timing missed before are
  fixed in the flow at their causes: the merge tree's hold, the crossing
  hold into the partitions, the raw-trace slew, the south strip's M2 legs,
  the ECO check's port reference pin, the long two-pin legs from placement
  buffers (every two-pin net over 100 um gets BUFx8 repeaters before global
  route) and hold out of the partitions (above).
- The unit testbench of the AHB-Lite slave, `tb/unit/ahb_regs_unit_tb.sv`,
  wired as the top wires the slave and with its first transfer after
  `hresetn` at the fourth `hclk` edge that samples the pin high, passes on
  the present RTL: 3,229 checks, Icarus seeds 1 to 60 and Verilator seeds
  1 to 20.

Open:

- `signoff` times paths out of a partition on the partition's views
  without the early derate above, so its hold figure for them reads 10 to
  20 ps better at FF than flat timing. Only flat timing, one of the
  project's own steps of `make signoff`, would show a miss there.
- The top still needs an ECO round after its layout: in run 063 the check
  before the round read hold -7.9 ps at FF and 19 slew pins on the loads
  of one net of 83 loads. The layout does not prevent that high-fanout
  class; the round repairs it.
- When the held route of an ECO round leaves a marker, the stage routes
  every net again as scripted, about 1 h 30 min more on the top; `make
  signoff` would then take about 5 h 35 min, close to its six hours.
- The top's margins are thin: setup +0.0067 ns at SS (flat timing +0.007
  ns) and hold +0.0051 ns at FF.
- The top's hand-off timing models carry late clock-to-output arcs as the
  partition's do; the early over late ratio of the top's own outputs was
  not measured.
- No target runs the slave's unit testbench, and it ends with a PASS or
  FAIL line but exits 0 either way. Each run sweeps the core reset against
  a write at one phase of `hclk` to `core_clk` only.
- In the top testbench's test of a write cut by `hresetn`, the CTRL phase
  cannot fail: CTRL has one bit, so whatever the slave took reads as the
  old or the written value. Only its TIMEOUT phase can catch the fault.
- The testbenches run without delays, so none shows a slave register that
  samples `hresetn` falling inside its setup window and enters reset one
  `hclk` edge later. Against that case the request level to `core_clk` is
  cut by the pin itself outside `test_mode`, the request fields are read
  only while it is high, and the pin's paths are bounded at 1,250 ps. This
  rests on reasoning, not on a simulation.
- DRC runs on 396 of the die's 1,980 windows a run, so most of the die
  is not checked by one run; in run 063 its 486,863 unjudged markers lie
  in 17 rules that stock blocks break too. Run 035 found one more marker,
  M1.S.4-5, where the router's via lands on pin A2 of a stock `AO31x2`
  cell; it was not fixed, and run 063's windows show no such marker.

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
| `tb/unit/ahb_regs_unit_tb.sv` | the AHB-Lite slave's unit testbench, run by hand: `iverilog -g2012 -o build/ahb_regs_unit -s ahb_regs_unit_tb rtl/tcr_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reset_stage.sv rtl/ahb_regs.sv rtl/core_regs.sv tb/unit/ahb_regs_unit_tb.sv` then `vvp -n build/ahb_regs_unit +seed=N`, which prints a PASS or FAIL line |
| `flow/tcr_top/hold_error.tcl`, `scripts/hold_error.py` | hold of chosen paths on global route's estimate against extraction, part by part; a diagnostic written for run 032, which ran it at commit 61a588e; outside the build and CI, not run on later commits |
| `scripts/drop_map.py` | a PNG of one rail's drop from the voltage file of `signoff`'s ir check; outside the build and CI |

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
