# tcr_top flow settings

export DESIGN_NAME = tcr_top
export DESIGN_NICKNAME = tcr_top
LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
# The SRAM is read only to parse the partition's sources, whose ports the
# top keeps. No SRAM is placed here.
MACROS = fakeram_256x64

include $(LEVEL_DIR)/../common/settings.mk

# Threads
# Detailed routing takes most of the run; at 8 threads it took 2 h 2 min
# and 24 GB (run 016).
export NUM_CORES = 12

# Partition views
# The eight partitions are placed from the routed partition's hand-off
# views (make tcr_lane-views), each corner's Liberty written in a session of
# its own. Synthesis needs none of them, so the views are named only once
# they exist. LANE_VIEWS can point elsewhere on the command line.
export LANE_VIEWS ?= $(repo_root)/build/flow/tcr_lane/views
export LANE_LEF = $(LANE_VIEWS)/tcr_lane.lef
ifneq ($(wildcard $(LANE_LEF)),)
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_VIEWS)/tcr_lane_SS.lib
export SLOW_LIB_FILES += $(LANE_VIEWS)/tcr_lane_SS.lib
export FAST_LIB_FILES += $(LANE_VIEWS)/tcr_lane_FF.lib
export ADDITIONAL_GDS += $(LANE_VIEWS)/tcr_lane.gds
endif

# Synthesis
# The partition is a hardened block, so only its ports are kept here.
export SYNTH_BLACKBOXES = tcr_lane

# Constraints
# The flow times functional mode with scan_en free, so that it also repairs
# the shift paths (see func.sdc).
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SCAN_CONTROLS_FREE = 1

# Floorplan
# The outline follows the partition's size: a west block, eight partitions
# in one row with channels, a south strip under the row and a north band
# over it. Every length is in um, and floorplan.tcl places by the same
# numbers.
export TOP_WEST_UM = 30.24
export TOP_CHANNEL_UM = 12
export TOP_EAST_UM = 6
export TOP_STRIP_UM = 15.12
export TOP_BAND_UM = 45
export TOP_CORE_INSET_UM = 1.08
# The width rounds up to whole 0.432 um steps (8 sites, 9 M5 tracks), the
# height to whole rows.
lane_size := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
die_size := $(shell echo $(lane_size) | awk '{ \
  pitch = int(($$1 + $(TOP_CHANNEL_UM)) / 0.432) * 0.432; \
  w = $(TOP_WEST_UM) + 7 * pitch + $$1 + $(TOP_EAST_UM); \
  h = $(TOP_STRIP_UM) + $$2 + $(TOP_BAND_UM); \
  printf "%.3f %.3f", int(w / 0.432 + 0.999) * 0.432, int(h / 0.27 + 0.999) * 0.27 }')
export DIE_AREA = 0 0 $(die_size)
export CORE_AREA = $(shell echo $(die_size) | awk '{ d = $(TOP_CORE_INSET_UM); printf "%.3f %.3f %.3f %.3f", d, d, $$1 - d, $$2 - d }')
# The partition's SRAM columns stand flush with its west and east edges, one
# macro wide.
export TOP_MACRO_COLUMN_UM := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(PLATFORM_DIR)/lef/fakeram_256x64.lef)
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_PAD_UM = 16

# Scan
# The top stitches its own flops into chains 64 to 81 only, since the
# partitions' chains are wired to their ports in the RTL. A chain must not
# end on a synchroniser's first stage.
export SCAN_CHAIN_PORTS = 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79 80 81
export SCAN_SYNC_FIRST_STAGES = *.meta_reg

# Placement
# The top's own cells fill under a tenth of the core, and global routing
# uses an eighth of the tracks, so the placer's routability passes only cost
# time.
export PLACE_DENSITY = 0.55
# The channels between partitions are closed to cells during placement
# (channels.tcl) and opened again ahead of the clock tree
# (channels_open.tcl). The global placer still leaves a few cells in them,
# which legalization must then move up to half a partition's height, so
# its reach is 300 um.
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/channels.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 300}
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The partitions' clock pins come off the clock net before the tree is
# built and hang on the register tree after it, as the SRAMs do inside the
# partition. Each partition clocks its own registers a mean of 228 ps after
# its pin at SS (tcr_lane_SS.latency.txt), so the pin is fed that much
# ahead of the top's registers. The feed may be far from the pin, since the
# early tree nets run along the row.
# The lead is set 46 ps above that. Routed, the registers' trees came out
# faster against their placement estimate than the pins' own tree did, and
# the partitions' registers landed 46 ps after the top's at SS (run 020).
export PRE_CTS_TCL = $(LEVEL_DIR)/channels_open.tcl
export CTS_HANG_MACROS = tcr_lane
export CTS_HANG_CLOCK = core_clk
export CTS_HANG_LEAD = 274
# With the hand-built trunk below, the partitions' clock pins hang on a
# tree of their own (clock_trunk.tcl), and CTS_HANG_REACH serves only
# hang_macro_clocks.tcl, which such a trunk does not run. Hung on the
# register tree's nets instead, the pins loaded the spine after it was
# balanced and landed 121 to 367 ps ahead of the mean.
export CTS_HANG_REACH = 80
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L
# The core_clk trunk is built by hand (clock_trunk.tcl): from the port down
# the channel in the middle, to a spine over the row and one under it, each
# a binary tree of 16 taps with repeaters every 80 um at most. The tree
# builder left to itself spread the top's registers over 210 ps at SS
# (run 016). clock_balance.tcl then delays every tap's and clock gate's
# sub-tree to the latest one's mean; on the placement of run 016 that took
# the registers from 521-686 ps to 663-695 ps at SS.
export CTS_TRUNK_CLOCK = core_clk
export CTS_TRUNK_TAPS = 16
export CTS_TRUNK_SEGMENT_UM = 80
export CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_TRUNK_GATES = ICG*
export CTS_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export CTS_BALANCE_UNIT_PS = 22
export CTS_BALANCE_PASSES = 4
export CTS_BALANCE_LEAF_CLOCKS = hclk
# A leaf net of those clocks spans at most this much (half perimeter)
export CTS_LEAF_SPAN_UM = 40
# The partitions' clock pins get a tree of their own 3 um over them
export CTS_TRUNK_MACRO_RISE_UM = 3

# Routing
# Signals use M2 to M7. M7 crosses the partitions between the supply
# straps, and M8 and M9 carry only the mesh.
export MAX_ROUTING_LAYER = M7
# Global route repairs slew, capacitance and timing on the routed wires.
# Run 016 skipped that repair, since with the builder's own tree it read
# 400 to 760 ps worse than after the tree and had covered 1,440 of 2,036
# failing endpoints after 25 minutes; the skip left 482 slew misses in
# sign-off (run 018). Long nets go to the thick layers.
export SKIP_INCREMENTAL_REPAIR = 0
# Paths that stay in the band met at global route and missed by up to
# 60 ps once routed and extracted (run 020), so every setup repair of the
# flow aims that far above zero. Capacitance repair keeps 15% in hand for
# the same reason. Slew repair keeps 25%, because the raw-trace slices
# still missed by up to 38% with 15% (run 023), and even with the raised M7
# capacitance of wire_rc.tcl their estimate stays about 21% low.
export SETUP_SLACK_MARGIN = 60
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
# Hold on the merge tree's output side
# The 89 register pairs that missed in run 030 had 12 to 24 ps at run 027's
# global route and lost 14.6 to 24.9 ps once extracted (run 032). Both
# clock ends arrived earlier than estimated, the launch end by 31 ps and the
# capture end by 17, so the skew against hold grew by 11 to 17 ps. Their
# capture registers get 15 ps more hold uncertainty in the flow (func.sdc),
# the worst loss less the flow's 10 ps margin. A 25 ps margin on every
# endpoint instead found 12,284 endpoints short at the tree stage and was
# still at -104 ps after 9,770 buffers (run 033, first attempt, stopped).
export TREE_HOLD_GUARD = 15
# Hold into the partitions missed by 24 ps after a 10 ps margin at global
# route (run 023), and 30 ps more left flat timing 3 ps short on crossing
# paths (run 030). The guard keeps those paths 5 ps further from zero than
# in run 027 (func.sdc).
export PARTITION_HOLD_GUARD = 35

# Before global route, once the tree is built
# Raw-trace slices (raw_trace.tcl): each slice climbs the channel east of
# its partition on three BUFx8 repeaters, spaced from the extracted M7
# resistance and capacitance at SS (runs 036 and 039). South strip
# (strip_layers.tcl): 80% less M2 for global route over the strip, so that
# its long legs go to M4 and M6 (run 045).
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
# Before global route, every two-pin net longer than this gets BUFx8
# repeaters, so that no leg is longer (long_wires.tcl: a 139 um leg from a
# placement buffer ended at 0.384 ns of slew in run 052; 100 um keeps it
# under 0.26 ns)
export LONG_WIRE_LEG_UM = 100
# A net whose loads stand within this span (half perimeter) is taken to
# their middle the same way (GRT-0183 in global route's repair, run 060)
export LONG_WIRE_CLUSTER_UM = 20

# Estimate M4, M6 and M7 as extracted
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl
export ENABLE_RESISTANCE_AWARE = 1
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/../common/pre_route_fill.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_rc.tcl

# ECO on the routed design (make tcr_top-eco)
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 10
# A round routes only its touched nets, with every kept net held as it was
# routed (eco_route_held.tcl), so only the new nets' wires differ from the
# extraction that the repair reads. On run 055's routed top a round with a
# 5 ps margin inserted 10 hold buffers for its 10 endpoints under 5 ps and
# left hold at +3.7 ps at FF after the route (run 057). The 15 ps margin
# served the routes of every net, which move every wire; in run 055 it
# inserted 1,842 hold buffers, and a round of 1,038 touched nets took the
# held route's first pass 2.5 times as long as one of 159 (run 057).
export ECO_HOLD_MARGIN = 5
# A load pin still over the slew limit on the extraction, on a net whose
# longest segment is beyond half the reach, gets this repeater at the
# middle of that segment. A BUFx8 reaches 120 um on any of M2 to M7 within
# 0.24 ns at SS on the extracted wire (run 036).
export ECO_REPEATER_CELL = BUFx8_ASAP7_75t_R
export ECO_REPEATER_REACH_UM = 120
# A short net over the slew limit with more loads than this has them cut
# into groups of at most this many, each behind a repeater (run 057: 85
# loads within about 40 by 10 um, 0.325 ns at SS after repair).
export ECO_SPLIT_FANOUT = 24
# The round's global route keeps 80% of M2 off the south strip, as the
# flow's does (strip_layers.tcl, run 045)
export ECO_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/strip_layers.tcl
