Correlator integration
======================

The correlator reaches you as one hard block, ``tcr_top``, built in ASAP7
for an 800 MHz ``core_clk``. It is 985.392 um wide and 191.160 um high, and
it holds eight copies of the partition ``tcr_lane`` in one row with 48
``fakeram_256x64`` SRAMs among them. The lanes enter at the south edge,
each under its own partition, the ordered stream and the latency records
leave from the middle of the north edge, and the AHB-Lite slave, the resets
and the time-base load sit on the west edge. This page gives what you need
to place, connect, power, time and test the block. What the ports and
registers do is specified in the interface page (Correlator interface), and
how the outline and the grid were derived in the floorplan page (Correlator
floorplan).

Hand-off views
--------------

The views are built by ``make handoff`` after ``make signoff`` (see
Rebuilding the views) and are collected under ``build/handoff``, one folder
a level. The top's netlist and SPEF hold the partitions as instances of
``tcr_lane``, so you need the partition's own netlist and SPEF as well for
flat timing or simulation. Each folder has a ``MANIFEST.tsv`` that names
the command and commit behind every file.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File in ``build/handoff/tcr_top``
     - Contents
   * - ``tcr_top.gds``
     - layout, with the partitions' layout merged in
   * - ``tcr_top.lef``
     - abstract
   * - ``tcr_top_SS.lib``, ``tcr_top_TT.lib``, ``tcr_top_FF.lib``
     - timing models at the SS (0.63 V, 100 C), TT (0.70 V) and FF corners
   * - ``tcr_top_SS.latency.txt``, ``tcr_top_TT.latency.txt``,
       ``tcr_top_FF.latency.txt``
     - clock insertion delay at each corner
   * - ``tcr_top.v``
     - routed netlist, with the scan chains stitched
   * - ``tcr_top_SS.spef``, ``tcr_top_TT.spef``, ``tcr_top_FF.spef``
     - parasitics of the top's own wires
   * - ``tcr_top_func.sdc``, ``tcr_top_shift.sdc``
     - stand-alone constraints of the functional mode and of scan shift
   * - ``tcr_top_timing_model.sdc``
     - the constraints that the timing models were written from

``build/handoff/tcr_lane`` holds the same files for the partition, and
with them ``tcr_lane_SS.outputs.txt``, ``tcr_lane_TT.outputs.txt`` and
``tcr_lane_FF.outputs.txt``, each output's late and early clock-to-output
arrival at 1 fF and 10 fF against the top's early derate (below).
``build/handoff/setup_platform.sh`` is the kit set-up script. You must run
it before you read any view, because it writes the run-time copy of the
ASAP7 platform without the withdrawn ``fakeram_256x128`` shape.

The kit has no layout of the SRAMs, so ``fakeram_256x64`` is an empty cell
in the GDS, and DRC and LVS take the SRAMs as black boxes. LVS traced metal
and vias to the cell pins, because ASAP7 has no LVS deck. The kit has one
set of extraction rules, so the three SPEF files hold one extraction. The
timing models were written from the functional constraints with the scan
controls free and no driving cells on the ports, so that your own drivers
are not counted twice.

Each timing model holds one clock-to-output arc per output, written from
the level's late analysis. Early arrivals are shorter than that arc by more
than an early derate of 0.95 takes off: in the partition's views of
release 1.2 the early arrival is 0.835 to 0.871 of the late one (every
output, 1 fF and 10 fF, SS, TT and FF). The top's flow therefore times
hold out of each partition with an early derate of 0.81 on the partitions'
arcs, and the partition's views step fails when an output's early arrival
comes within 3 ps of that figure. Time hold into your logic from the top's
models with a like early derate on their clock-to-output arcs; the ratio
of the top's own outputs was not measured.

The views come from release 1.2, commit 2cd7943: run 063, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of commit 3e0eb45, whose layout
inputs are the same, ran in one piece with every step passing, and
``signoff --release`` then ran at both levels on that build. Both levels
give SIGNOFF PASS with ``--record`` and at the release bars, and flat
timing is met in every mode at every corner.

Outline and pins
----------------

The die runs from (0, 0) to (985.392, 191.160) um, and the core is inset
1.08 um on every side. The partitions stand in R0 at
``x = 30.240 + 120.096 k`` and ``y = 15.120`` um for lane ``k``, with
11.988 um channels between them. The block routes signals on M2 to M7 and
carries its supply mesh on M8 and M9 over the whole die, so no wire of
yours can cross it. The east edge has no pins.

Signal pins are 0.2 um long, on M5 on the south and north edges and on M4
on the west edge. The positions below are pin centres in the routed top of
run 027; in the abstract of release 1.2 (run 063) the first and last
pin of every group below stand at the same places.
``flow/tcr_top/pins.tcl`` places each group from the partitions' positions
and their own pins, so a new partition outline moves them.

South edge
~~~~~~~~~~

Each lane's group stands under its own partition, lane 0 at the west end,
and the pattern repeats every 120.096 um. Inside a group the bits rise from
west to east, 0.576 um apart. The table gives lane 0. Add ``120.096 k`` um
for lane ``k``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins, west to east
     - First (um)
     - Last (um)
   * - ``lane_data[32k]`` to ``lane_data[32k+31]``
     - 48.972
     - 66.828
   * - ``lane_ctrl[4k]`` to ``lane_ctrl[4k+3]``
     - 67.404
     - 69.132
   * - ``lane_valid[k]``
     - 69.708
     -
   * - ``scan_in[8k]`` to ``scan_in[8k+7]``
     - 79.932
     - 83.964
   * - ``scan_out[8k]`` to ``scan_out[8k+7]``
     - 84.540
     - 88.572
   * - ``raw_in[36k]`` to ``raw_in[36k+35]``
     - 97.068
     - 117.228

Lanes 0 to 3 must carry the initiator port's direction of the wide link and
lanes 4 to 7 the target port's, because the context table takes the
initiator and target hashes from them in that order. The lane inputs pass
no register at the top. They rise through the south strip straight to the
partition, which registers them next to its own pins.

North edge
~~~~~~~~~~

``raw_out`` slice ``k`` stands straight above ``raw_in`` slice ``k``, at the
same x. The output streams stand over the channel between partitions 3 and
4, 0.288 um apart.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins, west to east
     - First (um)
     - Last (um)
   * - ``ord_valid``, ``ord_ready``
     - 478.092
     - 478.380
   * - ``ord_data[127]`` to ``ord_data[0]``
     - 478.668
     - 515.244
   * - ``core_clk``
     - 515.532
     -
   * - ``lat_data[63]`` to ``lat_data[0]``
     - 515.820
     - 533.964
   * - ``lat_valid``, ``lat_ready``
     - 534.252
     - 534.540

West edge
~~~~~~~~~

Pins stand 0.864 um apart, and the core reset and time-base group 0.432 um
apart.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pins, south to north
     - First y (um)
     - Last y (um)
   * - ``scan_in[64]`` to ``scan_in[81]``
     - 1.980
     - 16.668
   * - ``scan_out[64]`` to ``scan_out[81]``
     - 17.532
     - 32.220
   * - ``scan_en``, ``test_mode``
     - 33.084
     - 33.948
   * - ``hresetn``, ``hclk``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - 43.020
     - 46.476
   * - ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``,
       ``ahb_hwdata[31:0]``, each from its highest bit
     - 47.340
     - 88.812
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 89.676
     - 90.540
   * - ``ahb_hrdata[31]`` to ``ahb_hrdata[0]``
     - 91.404
     - 118.188
   * - ``core_rst_n``, ``tbase_load``
     - 158.076
     - 158.508
   * - ``tbase_value[47]`` to ``tbase_value[0]``
     - 158.940
     - 179.244

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function mode
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - north, 515.532 um
     - 1.25 ns
     - 10 ns
     - 38 ps, 8 ps
   * - ``hclk``
     - west, 43.884 um
     - 4.0 ns
     - 10 ns
     - 120 ps, 120 ps

The two clocks are asynchronous. Their only crossing is the register
handshake of the AHB-Lite slave, which passes two-flop synchronisers in
both directions. Timing applies 5% on-chip variation to cells and wires at
every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - func
     - 0
     - 0
     - every flop takes its D input, every clock gate its own enable, and
       both resets pass their synchronisers
   * - shift
     - 1
     - 1
     - every flop takes its SI input, every clock gate is open, and both
       reset pins bypass their synchronisers

Only these two modes are constrained and timed. Hold ``scan_en`` and
``test_mode`` at 0 in the chip's functional mode.

Port budgets
------------

Every budget is the part of the cycle that your logic takes outside the
block. It counts from the mean arrival of the clock at the block's
registers, not from the clock pin, so you should balance your clock tree to
that time. The latency files give the insertion delay of the top's
registers of both clocks together at each corner. Taken one clock at a
time, release 1.2 (run 063) measures these.

* ``core_clk``, the top's registers: 635.6 ps at SS (590.4 to 668.4 ps) and 399.6 ps at FF (366.5 to 421.9 ps)
* ``hclk``: 75.4 ps at SS and 45.2 ps at FF, the mean at its 115 port registers

In the stand-alone SDC each port delay counts from the clock arrival at one
register (``-reference_pin``), the one nearest the mean arrival of its
clock at SS, TT and FF. Sign-off holds every ``core_clk`` register on a
port path within 62.5 ps of the mean at every corner. Minimum delays are 0
on every port.

.. list-table:: Function mode
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``lane_data``, ``lane_ctrl``, ``lane_valid``
     - south
     - ``core_clk``
     - 500 ps
     -
   * - ``raw_in``
     - south
     - ``core_clk``
     - 560 ps
     -
   * - ``raw_out``
     - north
     - ``core_clk``
     -
     - 560 ps
   * - ``ord_ready``, ``lat_ready``
     - north
     - ``core_clk``
     - 680 ps
     -
   * - ``ord_data``, ``ord_valid``, ``lat_data``, ``lat_valid``
     - north
     - ``core_clk``
     -
     - 680 ps
   * - ``tbase_load``, ``tbase_value``
     - west
     - ``core_clk``
     - 560 ps
     -
   * - AHB-Lite inputs
     - west
     - ``hclk``
     - 1.8 ns
     -
   * - AHB-Lite outputs
     - west
     - ``hclk``
     -
     - 1.8 ns
   * - ``scan_in[80:0]``, ``scan_out[80:0]``
     - south, west
     - ``core_clk``
     - 200 ps
     - 200 ps
   * - ``scan_in[81]``, ``scan_out[81]``
     - west
     - ``hclk``
     - 200 ps
     - 200 ps

The scan ports carry no data in function mode. Their 200 ps only keeps the
scan flops' SI checks timed. The reset pins have no budget in function mode,
only the bound given under the exceptions below. In scan shift every data
port has 2.0 ns in and 2.0 ns out, on ``hclk`` for the AHB-Lite ports,
``hresetn`` and scan port 81, and on ``core_clk`` for all the others,
``core_rst_n`` included.

The block assumes that a ``BUFx4_ASAP7_75t_R`` drives every input and that
every output drives 10 fF, in both modes. Your drivers must be at least as
strong and your loads no larger. The ready inputs are registered at once
behind a two-entry skid buffer.

The constraints contain these exceptions, and your own constraints must
keep them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - ``set_max_delay 1250 -ignore_clock_latency`` from ``core_rst_n``
       and ``hresetn``
     - each pin is asserted at any time and enters a two-flop synchroniser
       of its own clock, and the bound keeps the path inside the window that
       the synchroniser resolves. ``hresetn`` also resets the AHB-Lite
       slave's registers from the next ``hclk`` edge, and a register that
       samples the pin within its window enters reset one edge later.
   * - ``set_max_delay 1250 -ignore_clock_latency`` between ``hclk`` and
       ``core_clk``, both directions, and no hold check between them
     - only the request and acknowledge levels cross into synchronisers,
       and the address, data and direction beside them are held stable
       while those levels are up, so they must settle within one
       ``core_clk`` period

Resets
------

Both resets are active low, asserted asynchronously and released at any
time. Each must be held low for at least 40 ns, which is 32 ``core_clk``
and 10 ``hclk`` cycles and clears every pipeline and both sides of the
handshake. No output shows ``valid`` while its logic is in reset, and no
ready input is looked at then. An access is accepted in the first cycle
after either reset ends.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Logic enters and leaves reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - the top's ``core_clk`` logic 3 to 4 cycles after the pin, the
       partitions 4 to 5 cycles after it
     - The time base restarts at 0, the time-base offsets return to one
       pair ``{0, 0}``, and every FIFO, queue, counter and histogram is
       emptied or zeroed. Descriptors queued at the reset are lost, and
       the settings return to their reset values. ``ord_valid`` and
       ``lat_valid`` stay low and ``raw_out`` is 0. Each bank then clears
       its table (256 cycles) before it takes a lookup. AHB-Lite accesses
       to core registers answer ERROR until ``CORE_STATE`` reads 0, up to
       about 16 ns after the pin rises.
   * - ``hresetn``
     - the AHB-Lite slave enters reset at the first ``hclk`` edge that
       samples the pin low and leaves it 2 to 3 cycles after the pin rises
     - The AHB-Lite slave and its side of the handshake return to idle, and
       ``SCRATCH`` to 0. The ``core_clk`` domain keeps its settings and its
       traffic. A handshake in flight is abandoned cleanly, and a write in
       flight is made whole or not at all. ``ahb_hreadyout`` is high while
       the slave is in reset. The slave takes a transfer from the fourth
       ``hclk`` edge that samples the pin high, and a master must offer
       none earlier.

In ``test_mode`` each reset pin bypasses its synchroniser and acts
directly, so the tester controls the resets in scan.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its
test enable. The block has 82 chains and 45,176 scan flops. Each chain
stays in one clock domain, so no chain needs a lockup latch. The scan flops
have an inverted output only, so a chain of an odd number of flops returns
its input inverted. The chains are stitched during layout, so only the
routed netlist holds them, and in the RTL ``scan_out`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 30 15 15 15

   * - Ports
     - Chains
     - Clock
     - Flops a chain
     - Run
   * - ``8k`` to ``8k+7``
     - the eight chains of partition ``k``, chain ``j`` on port ``8k+j``
     - ``core_clk``
     - 523 or 524
     - run 063
   * - 64 to 80
     - the top's own
     - ``core_clk``
     - 678 or 679
     - run 063
   * - 81
     - the top's own
     - ``hclk``
     - 126
     - run 063

To shift, you hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
up to 100 MHz. The scan shift simulation shifted random patterns through
every chain of the routed netlists of release 1.2 (run 063, 82 chains of
45,176 flops in all), and every chain returned them. It did not cover capture cycles, test patterns, fault
coverage or the reset bypass.

Power
-----

The grid runs from bumps on M9 down to the partitions' M6 supply pins and
to the top's own rails.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Layer
     - Straps (width, pitch per rail)
     - Where
   * - M1, M2
     - 0.018 um, 0.54 um
     - rails of the top's own rows
   * - M5, M6
     - 0.12 and 0.288 um, 5.4 um
     - the top's own area
   * - M7
     - 0.544 um, 2.176 um, seven pairs a column
     - three columns 16.72 um wide over each partition, joined to its M6
       pins, and 10.8 um pitch elsewhere
   * - M8
     - 1.6 um, 5.4 um
     - the whole die
   * - M9
     - 1.6 um, 5.4 um, three pairs a column
     - the same three columns over each partition, under the bumps, and
       10.8 um pitch elsewhere

Power enters through 192 bumps of 16 um, 96 for each rail. Each partition
has three bump columns, over its west SRAM column, its middle and its east
SRAM column, at ``x = 38.600``, ``84.294`` and ``129.988`` um plus
``120.096 k`` for partition ``k``. Each column holds eight bumps at
``y = 8.08 + 25 r`` um for ``r`` from 0 to 7. Number the 24 columns from 0
at the west. A bump is VDD where its row and column numbers add up to an
even number and VSS otherwise, so each rail has a bump every 50 um along a
column and the rails form a checkerboard. Your package must feed every one
of these bumps, because sign-off takes each as the block's supply.

The 3% static drop is shared between the levels, because their drops add.
The top takes 2.5%, from the bumps to the partitions' M6 pins and the top's
cells, and each partition 0.5%, from its M6 pins to its cells and SRAMs. At
TT (0.70 V) that is 17.5 mV and 3.5 mV. Each ``fakeram_256x64`` counts 4 mW,
24 mW a partition. Release 1.2 gives these drops.

* At the top: 0.46% (3.20 mV) on VDD and 0.52% (3.63 mV) on VSS, run 063
* In the partition: 0.42% (2.94 mV) on VDD and 0.38% (2.64 mV) on VSS, run 031

Power is that of the final netlist with its extracted parasitics, on the
sustained workload of the top-level testbench (``test=workload``) at
1.25 ns and the TT corner. The top counts each partition at the power of
the partition's own sign-off run. In release 1.2 the block draws
364.1 mW at TT (run 063), of which each partition counts 42.8 mW, SRAMs included.
The drop counts each SRAM at its Liberty power plus the 4 mW above, so it
is pessimistic against the 4 mW alone.

Estimates
---------

The SRAMs have a typical view only. Timing derates it by 10% early and late
in every mode and at every corner, in place of the 5% of the other cells.
Every figure through an SRAM is therefore an estimate, and so are the drop
and the power above, which count the SRAMs' power. One set of RC rules
serves both the slow and the fast corner.

Measured performance
--------------------

The self-checking testbenches measure the lookup latency and the
throughput at the ports, and sign-off's bench check compares each figure
with its goal.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 22 18

   * - Figure
     - Goal
     - Measured
     - Testbench run
     - Run
   * - lookup latency, from the merged descriptor leaving the tree root to
       its record leaving the partition, without contention
     - at most 8 cycles
     - 7 cycles
     - ``tcr_top`` ``test=workload``
     - run 030
   * - FIFO read, from ``dq_pop`` to the next head
     - at most 1 cycle
     - 1 cycle
     - ``tcr_lane`` ``test=fifo``
     - run 012
   * - merged descriptors per cycle on ``ord_`` with ``ord_ready`` high
     - at least 1.0
     - 1.000
     - ``tcr_top`` ``test=workload``
     - run 030
   * - lookups accepted per bank per cycle with the bank's queue
       backlogged
     - at least 0.5
     - 0.500
     - ``tcr_lane`` ``test=bank``
     - run 012

The lookup takes 6 cycles through the pipeline, and a lookup that arrives
on the other slot parity of its bank waits one cycle more, so the worst
uncontended case is 7. You can measure it at the ports as
``(first lat_valid cycle - 3) - (first ord_valid cycle - 2)`` for a
RESPONSE whose record is made, since the ``ord_`` and ``lat_`` output
stages are 2 and 3 cycles deep. The merge rate is the lower of two
backlogs, every lane and one pair of lanes. A single backlogged lane drains
at one descriptor a cycle less its own write rate, because each descriptor
written takes a macro cycle from the FIFO's prefetch.

Timing of the views
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
   * - worst setup slack, func, SS
     - 0 ns
     - +0.0067 ns (top), +0.189 ns (partition), run 063
   * - worst hold slack, func and shift, FF
     - 0 ns
     - +0.0051 ns (top), +0.007 ns (partition), run 063
   * - flat timing across the hierarchy, every mode and corner
     - met
     - met: setup +0.007 ns at SS; hold at FF +0.005 ns, paths that
       cross between a partition and the top +0.013 ns (run 063)
   * - signal slew and capacitance
     - Liberty's and the SDC's limits
     - met at both levels; worst slew 0.3035 ns at the top, at FF (run 063)
   * - placed instances without fill, decap and taps
     - within 10% of 241,000 (first estimate about 210,000)
     - 58,499 in the top and 247,675 in all (run 063)

Rebuilding the views
--------------------

You need the tools listed in the repository's README, the ASAP7 kit under
``$PDK_ROOT``, OpenROAD-flow-scripts under ``$FLOW_HOME`` and the sign-off
command ``signoff``. The views are rebuilt from a clean checkout in three
steps:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   make release
   make handoff

``make signoff`` runs the kit set-up script ahead of the flow. It copies the
ASAP7 platform to ``build/platform/asap7`` without the ``fakeram_256x128``
views, so any use of that shape fails the build. It then takes the partition
to GDS and writes its views, each corner's Liberty in a session of its own,
takes the top to GDS on those views, and runs ``signoff`` on both levels
with the scan shift simulation, the four-state reset check, flat timing, the
measurements and the mutant proofs. In release 1.2 (run 063) the whole
run took 4 h 05 min at 15 threads and at most 44 GB: the partition 31 min
to its views, the top 2 h 19 min to GDS and 21 min 36 s for its ECO round
and check, and the top's sign-off 54 min. An ECO round whose route of the
touched nets leaves a marker routes every net again, which adds about
1 h 30 min. Its two sign-off steps take ``SIGNOFF_FLAGS``;
with ``--record`` they write the build's figures, and ``make release`` then
runs ``signoff --release`` at both levels on the same build. ``make handoff``
then collects the views of both levels under ``build/handoff``. Only a run in which every level gives
``SIGNOFF PASS`` and every script passes yields signed-off views.
