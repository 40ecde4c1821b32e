# Yarraman-TCR correlator

The correlator taps the eight lanes of a x4 SAS-4 wide link in both
directions. It delineates SSP frames, checks their CRC-32, stamps each start
of frame with a 48-bit time base, and merges the frame descriptors of all
lanes into one stream ordered by timestamp. A 4,096-exchange context table
follows every exchange from COMMAND to RESPONSE and emits latency records
and a latency histogram. The block is built in ASAP7 at 800 MHz as one top
level, `tcr_top`, around eight copies of the partition `tcr_lane`, each with
six `fakeram_256x64` macros (48 in all).

![tcr_top routed, run 027](runs/027-top-routed.png)

The routed top level (run 027): the eight partitions in one row, the north
band with the merge tree above them, the south strip below, and the
AHB-Lite block at the west end. The routed partition (run 012) is in
`runs/012-lane-routed.png`: the six SRAMs stand at the west and east edges
with their pin edges facing the logic between them.

## Targets and results

The partition's figures come from its whole `signoff` run (run 012) on the
layout that the flow built at commit 2140399, judged at commit 3913605. The
top's come from run 027 (built with the top's scripts of commit 803217f)
and its whole `signoff` run (run 030) on that layout, judged at commit
eeb67a6, with flat timing, the scan simulation and the measurements on
the same databases. All timing is at the SS corner (0.63 V, 100 C) for setup and
the FF corner for hold, with 5% OCV and the stated uncertainties. The SRAMs
have a typical view only, derated by 10%, so every figure through them is
an estimate.

| Target | Limit | tcr_lane | tcr_top | Run |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, on slack and electrical | runs/012, runs/021, runs/030 |
| core_clk setup at 1.25 ns, func | 0 ns | +0.129 ns | +0.016 ns at SS | runs/012, runs/030 |
| hold, func and shift | 0 ns | +0.005 ns (FF) | -0.007 ns at FF, 89 endpoints inside the merge tree, in func and shift alike (MISS) | runs/012, runs/030 |
| clock spread and port-register skew | registers on port paths within 62.5 ps of the mean | partition skew 64 ps at SS | clocks check passes, clock-pin slew included; top registers 519 to 651 ps at SS, 350 to 419 ps at FF | runs/030 |
| flat timing across the hierarchy | met | partition alone: met in func and shift at SS, TT and FF | setup met at every corner (crossing +0.001 ns at SS); hold at FF -0.007 ns in the top (89 endpoints) and -0.003 ns across the boundary (41) (MISS) | runs/030 |
| signal slew and capacitance | Liberty's and the SDC's limits | pass | 8 pins over the slew limit, worst 0.403 ns against 0.32 ns, on the raw-trace slices and three placement buffers; none over capacitance (MISS) | runs/030 |
| static drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.37% VSS (estimate) | 0.52% VDD, 0.54% VSS (estimate) | runs/012, runs/030 |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on 36 of 154 windows; LVS on metal) | pass (DRC on 396 of 1,980 windows; LVS on metal) | runs/012, runs/030 |
| scan chains | about 700 flops a chain | 8 chains of 523 to 524, shift PASS | 17 core_clk chains of 678 to 679 and the hclk chain of 126; every chain of the die shifts | runs/013, runs/030 |
| partition utilization | 53% at RTL freeze | 52.9% (54.8% routed) | | runs/009, runs/015 |
| channels | at most 12 um | | 11.988 um | runs/030 |
| SLVT share | at most 35% of cells | 6.5% | 3.6% (5.9% for the die) | runs/012, runs/030 |
| placed instances | about 210,000 | 23,331 cells | 53,967 in the top; 240,663 in all without fill, decap and taps (MISS) | runs/030 |
| merge_per_cycle | at least 1.0 | | 1.000 | tcr_top bench, test=workload |
| lookup_latency_cycles | at most 8 | | 7 | tcr_top bench |
| fifo_read_latency_cycles | at most 1 | 1 | | tcr_lane bench, test=fifo |
| bank_lookups_per_cycle | at least 0.5 | 0.500 | | tcr_lane bench, test=bank |
| raw-trace stages | exactly 2 | | 2 (checked in every top run) | tcr_top bench |
| coverage and mutants | 90% lines and branches; bars of the limits | pass | pass; 28 of 30 and 20 of 20, the two survivors proved equivalent | CI, runs/014 |


## What is closed and what is open

Closed:

- Specification, interface, floorplan and review pages; two Murphi models
  of the context table and its pipeline, passing, with their
  counterexamples turned into testbench cases.
- Full RTL of both levels at full size (eight partitions, 48 macros),
  frozen at commit a122920, whose last change gave the top 18 scan chains
  of its own (82 scan ports). The self-checking testbenches of both levels
  pass every run; coverage and mutants pass at both levels and run in CI.
  The two top mutants that survive are proved equivalent at the ports in
  function mode (`make formal`, run 014). Freeze outline: partition
  107.676 x 130.41 um core (108.108 x 130.95 um abstract) at 52.9%, die
  985.392 x 191.16 um with channels of 11.988 um.
- `tcr_lane` is routed, has its GDS and hand-off views (LEF abstract, SS,
  TT and FF Liberty written each in a session of its own from an SDC
  without driving cells, and the netlist), and gives **SIGNOFF PASS**
  (run 012, and again on the same layout after the package change, run
  021). Its scan chains shift in simulation (run 013), and its flat
  timing alone meets every mode and corner (run 015).
- `tcr_top` is routed to GDS on the partition's views with no router
  violations and no global-route overflow (run 027). Its `core_clk` trunk
  is built by script (`flow/common/clock_trunk.tcl`) and its sub-trees
  balanced by delay chains (`flow/common/clock_balance.tcl`). The flow
  estimates M4, M6 and M7 with the capacitance that extraction of the
  previous layout gave (`flow/tcr_top/wire_rc.tcl`), and repairs hold into
  the partitions against a 30 ps guard. Its whole `signoff` run (run 030)
  passes setup at every corner, DRC, LVS, `levels`, `clocks`
  (port-register skew and clock-pin slew) and the static drop, and
  recorded its figures. Every scan chain of the die shifts in simulation
  on this layout, the top's 17 `core_clk` chains at 678 to 679 flops.
- `make signoff` has run from a clean clone (commit 972f311, run 022) and
  built, judged and checked both levels. The session's end stopped its
  last step, the mutant proofs, which then passed when run again alone in
  the same clone.

Open:

- `tcr_top` is not signed off (run 030, SIGNOFF OPEN). Hold misses by
  0.007 ns at FF on 89 endpoints, the top's own register pairs in the
  merge tree, in func and shift alike, and signal slew at 8 pins, worst
  0.403 ns against 0.32 ns, on the raw-trace slices. Each miss stands in
  `signoff/pending` with its figure. Flat timing finds the same hold miss
  and 41 crossing endpoints short by up to 0.003 ns at FF. On the
  previous layout (run 025) setup missed by 0.037 ns, hold by 0.021 ns
  into the partitions and shift hold by 0.121 ns from `hresetn`.
- The ECO stage (`make tcr_lane-eco`, `make tcr_top-eco`) repairs such
  misses against the extracted wires. One round on a copy of run 022's
  partition repaired hold and left no routing violation, and sign-off then
  passed slack, electrical and DRC (run 028). The round re-routes every
  net, since kept wires stopped the router (DRT-1231), so on the top it
  costs a full detailed route (about 1 h 30 min and 30 GB). It has not run
  on the top.
- The placed total is 240,663 instances without fill, decap and taps,
  over the 210,000 planned: the top's own logic alone is 53,967 routed
  instances against the plan's 17,000 cells, because the merge tree and
  the per-partition stages are far larger than estimated.
- The partition was laid out while its lane inputs had a 300 ps budget
  and was signed off with the 600 ps that the top actually leaves; a
  rebuild by `make signoff` uses 600 ps throughout. Its hold margin at FF
  is 5 ps, and flat timing puts the copies' own hold at +0.005 ns at FF
  with no violator (run 030).
- The partition that `make signoff` rebuilds from a clean clone (run 022)
  differs from run 012's layout, which was built with the older 300 ps
  lane budget. It misses hold by 0.004 ns at FF on 3 `cfg_timeout`
  endpoints, so it is SIGNOFF FAIL (slack, record), and the top fails
  `levels` on it. A flow hold margin of 25 ps instead of 10 ps is no cure
  (run 026): the clock-tree stage then wanted 4,923 endpoints repaired and
  stopped at the resizer's buffer limit. The flow now repairs the
  partition's inputs against a 15 ps guard instead, and a partition rebuilt
  that way from a clean clone passes every sign-off check but `record`,
  which holds run 012's figures (run 029). That partition is not yet the
  partition of record, and no top has been built on its views, so the
  top of run 027 is not what a clean rebuild makes. The whole
  `make signoff` takes longer than a session (7 h 12 min to its last step
  in run 022), so its end-to-end run has not been seen in one piece.


## Using the repository

You need the tools installed on the `chip` machine image: Yosys (with
`read_slang`), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 and the ASAP7 kit
under `$PDK_ROOT`. The project also needs `signoff`, the sign-off command,
which judges every level; only its `SIGNOFF PASS` counts as signed off.
The Murphi models need the Debian package `rumur`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lock, function checks of both levels (bench, coverage, mutants), the reference model's self-test, the withdrawn-macro test, the four-state reset check, the partition flow through placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | every level from synthesis to GDS, the partition's hand-off views, `signoff` on both levels, and the project's own checks (scan shift simulation of both levels, four-state reset check, flat timing, measurements, mutant proofs); it takes hours and runs outside CI |
| `make tcr_lane-final`, `make tcr_lane-views` | the partition to GDS, and its LEF abstract and SS, TT and FF timing views, each corner in a session of its own |
| `make tcr_top-final` | the top to GDS on the partition's views |
| `make tcr_top-eco`, `make tcr_lane-eco` | one ECO round on a routed level (repair against the final report's extraction with every existing cell locked, then detailed route of every net again), then the final report and GDS again |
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
| `runs/` | the runs table, the sign-off figures (`signoff.csv`) and a record of each run that decided something |
