Correlator floorplan
====================

The top level ``tcr_top`` is a long, low die. Its eight partitions
(``g_lane[0].u_lane`` to ``g_lane[7].u_lane``) stand in one row, lane 0 at
the west end. Each lane enters at the south edge under its own partition,
its descriptors rise into a band along the north edge where the merge tree
sits, and the ordered stream and the latency records leave from the middle
of the north edge. A strip along the south edge carries the time base, the
settings and the read port to every partition, and a block at the west end
holds the AHB-Lite slave and its clock and reset.

.. code-block:: text

    north:  raw_out 0 | ... |   ord_, core_clk, lat_   | ... | raw_out 7
    +-------------------------------------------------------------------+
    | AHB | band: leaf queues, merge nodes, steering, records, raw 2    |
    |     +-------------------------------------------------------------|
    |     | P0 | P1 | P2 | P3 | P4 | P5 | P6 | P7                       |
    |     +-------------------------------------------------------------|
    |     | strip: raw 1, time base, settings, reads                    |
    +-------------------------------------------------------------------+
    south:  lane 0, raw 0 | lane 1, raw 1 | ... | lane 7, raw 7

This page gives the outline, the pins and the power grid, and how each size
follows from the design. The specification (Correlator specification)
describes the units that sit in each area.

Outline
-------

Every size below follows from the partition's outline, which the partition
flow sets from its synthesized area at 53% utilization. The top's flow
reads it from the partition's abstract, so a new partition outline moves
the whole floorplan without any edit. The numbers here are for the
partition of 108.108 x 130.950 um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Size (um)
     - Derivation
   * - Partition
     - 108.108 x 130.950
     - the partition's abstract
   * - Partition pitch
     - 120.096
     - partition width plus 12 um, rounded down to 0.432 um
   * - Channel
     - 11.988
     - pitch less partition width, within the 12 um limit
   * - West block
     - 30.240 wide
     - AHB-Lite slave, core registers and offset history, and 176 west pins
   * - South strip
     - 15.120 high
     - seven steps of 2.16 um under the row (see below)
   * - North band
     - 45.090 high
     - densest cut of the band (see below)
   * - East margin
     - 6.372
     - rounds the die up to whole 0.432 um steps
   * - Die
     - 985.392 x 191.160
     - 30.240 + 7 x 120.096 + 108.108 + 6.372 wide, 15.120 + 130.950 +
       45.090 high
   * - Core
     - inset 1.08 from the die
     - four rows clear of the pins on every edge

The partitions stand at ``x = 30.240 + 120.096 k`` and ``y = 15.120``.
Their origins are whole multiples of 0.432 um in x (8 sites and 9 M5
tracks) and of 2.16 um in y (8 rows and 45 M4 tracks), so the partition's
own pins land on the top's tracks. Rows are cut 1.08 um clear of each
partition.

North band
~~~~~~~~~~

The band carries the tree links, the lookup bus from the root to the
banks, and the record streams. A tree link is an entry of 133 bits (128-bit
descriptor, bank, lookup and heartbeat bits) with its valid and two credit
returns, 136 wires. The lookup bus from steering stage 1 at the root to the
stage-2 copy above each partition is 137 wires (descriptor, set and tick)
plus one lookup bit out and one ``lk_credit`` back for each bank it
passes. A record stream is ``rec_data`` with valid and ready, 66
wires.

The leaf queues sit over their partitions, the level-1 nodes over channels
0-1, 2-3, 4-5 and 6-7, the level-2 nodes over channels 1-2 and 5-6, and the
root over channel 3-4. Records merge in pairs at the level-1 sites and
then go to the ``lat_`` stage at the root. Counting the wires that cross
each vertical cut between two sites gives the table below for the western
half. The eastern half mirrors it.

.. list-table:: Wires across the band, west half
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Cut
     - Tree links
     - Lookup bus
     - Records
     - Total
   * - leaf 0 to node 0-1
     - 136
     - 139
     - 66
     - 341
   * - node 0-1 to leaf 1
     - 272
     - 139
     - 132
     - 543
   * - leaf 1 to node 1-2
     - 136
     - 141
     - 66
     - 343
   * - node 1-2 to leaf 2
     - 272
     - 141
     - 66
     - 479
   * - leaf 2 to node 2-3
     - 408
     - 143
     - 132
     - 683
   * - node 2-3 to leaf 3
     - 272
     - 143
     - 198
     - 613
   * - leaf 3 to root
     - 136
     - 145
     - 132
     - 413

The densest cut lies between leaf 2 and the level-1 node over channel 2-3,
where three links (leaf 2 up, the level-1 node to level 2, and level 2 to
the root), the lookup bus and two record streams pass: 683 wires. The band
runs them on M4 and M6. In 45 um it has 939 M4 tracks (0.048 um pitch) and
704 M6 tracks (0.064 um pitch). The top's M5 and M6 supply straps take
about 13% of M6, and global routing keeps a quarter of every layer in
reserve, so about 1,160 tracks are usable and the densest cut fills 59%
of them. The rest is left for the nodes' own wiring, which runs mostly on
M2 and M3 inside each node. The time base, settings and read port stay out
of the band, because they reach the partitions from the south.

The raw-trace bus does not run along the band. Each 36-bit slice crosses
its partition on M7 in a corridor between the M7 supply straps, from its
first register in the strip to its second at the corridor's north end.

South strip
~~~~~~~~~~~

Each partition has a strip stage under its south edge, which registers
its reset, time base, settings and read request on the way in and its read
word and acknowledge on the way out. Along the strip run what feeds these
stages: the time-base count (48 wires), the settings (33), the read
requests and address (15), and the read words and acknowledges coming back
to the core registers (33 from each partition), 361 wires next to the
west block and 33 fewer past each partition. In its 15.12 um the strip has
315 M4 and 236 M6 tracks, 551 in all, and global routing keeps about 390
of them usable. The read words need not all reach the west block, because
the multiplexer of the core registers is placed along the strip, and the
routed strip carries at most 249 nets at one cut (run 008).

Each lane's own ports rise straight up through the strip to its partition.
The first raw-trace register of each slice sits in the strip at the foot of
its corridor.

Pins
----

Signal pins stand on M5 on the south and north edges and on M4 on the west
edge, 0.2 um long. Within a group they stand 0.576 um apart (12 M5 tracks)
on the south and north edges, 0.288 um apart (6 M5 tracks) in the output
streams, and 0.864 um apart (18 M4 tracks) on the west edge. Buses run
from their lowest bit in the west, as the partition's own pins do, so the
wires from a lane's pins to its partition do not cross. The groups are placed by ``flow/tcr_top/pins.tcl`` from the
partitions' positions and their own pins, and a group that would overlap
its neighbour is pushed along the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Group
     - Edge
     - Position
   * - ``lane_data``, ``lane_ctrl``, ``lane_valid`` of lane k
     - south
     - under partition k, centred under the partition's own lane pins
   * - ``scan_in``, ``scan_out`` bits 8k+7 to 8k
     - south
     - under partition k, centred under the partition's own scan pins
   * - ``raw_in`` slice k (bits 36k to 36k+35)
     - south
     - under partition k, in the gap between its middle supply column and
       its east SRAM column
   * - ``raw_out`` slice k
     - north
     - straight above ``raw_in`` slice k
   * - ``ord_data``, ``ord_valid``, ``ord_ready``
     - north
     - west of ``core_clk``
   * - ``core_clk``
     - north
     - over the middle of channel 3-4, above the root
   * - ``lat_data``, ``lat_valid``, ``lat_ready``
     - north
     - east of ``core_clk``
   * - ``scan_in``, ``scan_out`` bits 64 to 81
     - west
     - lowest, index rising northward
   * - ``scan_en``, ``test_mode``
     - west
     - above the top's chains
   * - ``hresetn``, ``hclk`` and the AHB-Lite ports
     - west
     - centred on the row's middle, inputs below outputs
   * - ``core_rst_n``, ``tbase_load``, ``tbase_value``
     - west
     - centred on the band's middle, 0.432 um apart (9 M4 tracks)

The raw slices keep clear of the partition's lane pins at the west of its
south edge, of the middle of the north edge, where the output streams
leave, and of the three supply columns, where M7 is packed with straps. The top's own scan chains are
handed their ports in index order from the south, so the chain of the
``hclk`` flops takes the last pair, 81, next to the AHB-Lite pins. The
constraints time that pair on ``hclk``.

No horizontal routing layer crosses a partition, so a ``core_clk`` input
on the west edge stands level with the band, where its logic is placed.
In run 020 the time-base pins stood level with the row, the placer put
their buffers at mid-height in the channels, and the routed nets went
round through the band and missed setup by up to 217 ps.

Partitions
----------

All eight partitions stand in R0. A partition has its pins on its south
and north edges only, in the same order in every copy, and lane k's pins
stand under partition k, so no copy needs to be mirrored. The partition
mirrors its own west SRAM column inside, so that every SRAM's pin edge
faces the partition's middle. Its top routing layer is M6, and the top
routes over it on M7 only.

Because M7 is vertical, a wire between two channels must go round
through the band or the strip. The channels are therefore closed to the
top's cells by placement blockages during placement
(``flow/tcr_top/channels.tcl``), and legalization may move a cell up to
300 um to leave them. The blockages are removed ahead of the clock tree
(``flow/tcr_top/channels_open.tcl``), because the trunk runs down channel
3-4, repair can put a repeater on a net running down a channel, and fill
must reach every row.

Power grid
----------

The grid runs from bumps on M9 down to the partitions' M6 supply pins and
to the top's own rails.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Layer
     - Straps (width, pitch per rail)
     - Where
   * - M1, M2
     - 0.018 um rails, 0.54 um
     - the top's own rows
   * - M5, M6
     - 0.12 and 0.288 um, 5.4 um
     - the top's own area (west block, strip, band, channels)
   * - M7
     - 0.544 um, 10.8 um
     - the top's own area
   * - M7
     - 0.544 um, 2.176 um, seven pairs in each column
     - over each partition, in three columns 16.72 um wide: over its two
       SRAM columns and over its middle, joined to its M6 pins
   * - M7
     - 0.544 um, 10.8 um
     - over each partition, between the columns
   * - M8
     - 1.6 um, 5.4 um
     - the whole die
   * - M9
     - 1.6 um, 5.4 um, three pairs in each column
     - over each partition's three columns, under the bump columns
   * - M9
     - 1.6 um, 10.8 um
     - everywhere else

M8 and M9 carry power only. Straps of 1.6 um keep 1.1 um apart, above the
1.0 um that the spacing table of M8 and M9 asks at that width, and below
M8's width limit of 2 um. Vias between M6 and M7 and between M7 and M8 keep
a cut pitch of 0.078 um, and vias between M8 and M9 one of 0.114 um, which
the kit's rule deck needs and the grid generator does not give by itself.

Bumps
~~~~~

Power enters through 16 um bumps. Each partition has three bump columns,
over its west SRAM column, its middle and its east SRAM column. Along a
column a bump stands every 25 um, VDD and VSS in turn, and each column
starts with the other rail than its western neighbour, so each rail has a
bump every 50 um along a column and the rails form a checkerboard. The die
is 191.16 um high, so a column holds eight bumps, centred on the die: 24
columns and 192 bumps in all, 96 for each rail.

Sign-off takes each bump as points on the M9 straps of its rail under the
pad, one a strap, where the M8 strap of that rail nearest the pad's middle
crosses it, which is a via of the mesh. ``make tcr_top-drop`` writes these points from the
placed database (``reports/.../drop/sources.toml``), and the ``[power]``
table of the sign-off configuration holds them. They follow the partition
outline, so a new outline needs them written again.

The middle column is there because the partition's supply pins are M6
straps across its whole width, and the drop analysis draws a hardened
block's current at the middle of its pins. With bumps over the SRAM
columns alone, that current crossed 47 um of M8 from each side and the
top's drop came to 2.1 to 2.4%. With the middle column it is about 0.4%
(run 006).

Drop budget
~~~~~~~~~~~

The 3% static drop is shared between the levels, whose drops add: 0.5%
inside the partition (from its M6 pins to its cells and SRAMs) and 2.5% at
the top (from the bumps to the partitions' M6 pins and to the top's own
cells). At the typical corner (0.70 V) that is 3.5 mV and 17.5 mV. Each
SRAM counts 4 mW, 24 mW a partition, which over the partition row is 1.6
W/mm\ :sup:`2`.

Clocks
------

``core_clk`` enters at the middle of the north edge, over channel 3-4.
Its trunk is built by script ahead of the tree builder
(``flow/common/clock_trunk.tcl``), since the tree builder alone reached
the ends of the 985 um row through unequal branches and spread the top's
registers from 523 to 801 ps at SS on placement parasitics (run 016):

- a buffer beside the port, and a split buffer in channel 3-4 halfway
  between the band's middle and the strip's middle;
- equal branches from the split to a spine along the middle of the north
  band and one along the middle of the south strip;
- along each spine a binary tree in x with 16 taps at the middles of 16
  equal columns; the branches of one level are of one length and carry
  the same repeaters (a piece is at most 80 um);
- beside each tap a second tap for the clock gates of its column;
- a third binary tree, fed up channel 3-4 from the split, 3 um over the
  partitions' north edges, with a leaf over each partition's clock pin:
  the pins stand at one pitch, so the tree reaches all eight at one time.

Every register or clock gate on the clock net moves to the tap nearest it
on the spine of its half of the die. The tree builder then builds only
below the register taps and the clock gates, and
``flow/common/clock_balance.tcl`` delays each tap's and each clock gate's
sub-tree by a chain of buffers ahead of it, to the latest sub-tree's mean
arrival at SS, and each partition pin to 274 ps ahead of that mean. The
partition's own mean insertion delay at SS is 228 ps, and the other 46 ps
make up for the register trees, which routed come out faster against
their placement estimate than the partition pins' tree does (run 020). ``hclk`` enters on the west
edge next to the AHB-Lite pins; the tree builder builds its tree, and the
same script delays its leaf buffers to the latest leaf's mean, leaving a
leaf alone within 0.6 of a delay buffer of it. Before that, a leaf whose
registers span more than 40 um (half perimeter) is split, with a copy of
its buffer at the centre of each group. In run 020 three leaves spanned
143 to 159 um and reached 111 ps of clock slew against 60 ps.

Building and checking
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result under ``build/flow/tcr_top``
   * - ``make tcr_top-synth``
     - synthesized netlist (``1_synth.v``), with the partitions as black
       boxes
   * - ``make tcr_top-place``
     - floorplan, grid and placement from the partition's abstract
       (``3_place.odb``)
   * - ``make tcr_top-repair``
     - setup and hold repair of the placement (``3_6_repaired.odb``)
   * - ``make tcr_top-timing``
     - setup and hold of the repaired placement at both corners, with the
       worst paths (``reports/.../timing``)
   * - ``make tcr_top-drop``
     - static drop of both rails at the bumps, with its VDD map
       (``drop_vdd.png``) and the sign-off feed points
   * - ``make tcr_top-congestion``
     - global route of the repaired placement, wire counts at every cut of
       the band and the strip, and the congestion map (``congestion.png``)
   * - ``make tcr_top-early``
     - sign-off's constraint and tap checks on the placement
   * - ``make tcr_top-early-synth``
     - the same constraint checks on the synthesized netlist, without the
       partition's abstract

The drop analysis draws each partition as 24 mW of SRAMs plus its logic.
Until the partition's own power run exists, the logic is taken at the top's
own power per cell for 24,000 cells, and the figures that rest on it are
estimates. The measured figures of each run stand in ``runs/``.
