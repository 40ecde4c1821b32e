# tcr_lane partition

export DESIGN_NAME = tcr_lane
export DESIGN_NICKNAME = tcr_lane
export LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MACROS = fakeram_256x64

include $(LEVEL_DIR)/../common/settings.mk

# Constraints
# The flow times functional mode with the scan controls free, so that it
# also repairs the shift paths (see func.sdc).
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export SCAN_CONTROLS_FREE = 1

# Outline
# Three 42 um SRAMs stack in each column with a gap of two 1.08 um halos
# between them: 3 x 42 + 4 x 1.08 = 130.32 um, or 483 rows of 0.27 um
# (130.41 um). The width brings the synthesized cells with their scan flops
# (3,219 um2 at HIST_BINS = 32) and the six SRAMs (4,213 um2) to 53% of the
# core: 7,433 / 0.53 / 130.41 = 107.54 um, taken as 107.676 um (1,994
# sites, 52.9%). The width also places the east SRAMs' pins, which lie on
# their west edge 16.72 um in from the core's east edge, between two M5
# tracks. The router cannot reach an SRAM pin that an M5 track crosses
# (DRT-0255), and at 107.514 and 107.568 um every east pin had one.
# The die adds one row above and below and four sites at each side, so
# that the edge rails lie inside it.
export CORE_AREA = 0.216 0.270 107.892 130.680
export DIE_AREA = 0 0 108.108 130.950

# Row halos around the SRAMs
# A halo of 1.10 um beside the 16.72 um SRAM ends the cut rows on the site
# grid.
export MACRO_ROWS_HALO_X = 1.10
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY = 0.60

# Hold guard
# The inputs' hold is repaired 15 ps beyond the shared margin (func.sdc).
# A margin of 25 ps on every endpoint instead left 4,923 endpoints to
# repair at the tree stage, which stopped at the buffer limit (run 026).
export INPUT_HOLD_GUARD = 15

# Clock tree
# The SRAM clock pins hang on the register tree, each behind a buffer of its
# own, ahead of the registers. Without a lead the SRAM inputs missed hold at
# FF by up to 42 ps, and the flow keeps a 10 ps margin, so they need about
# 52 ps at FF. Tree delays at FF are 0.60 of those at SS (mean arrival 182
# against 302 ps), and the lead is set at SS: 52 / 0.60 = 87 ps. The tree
# nets come in steps of 30 to 40 ps and the feed errs early, so the lead can
# reach 130 ps, while setup into the SRAMs had 590 ps to spare. A feed may
# lie up to 50 um from the pin, which reaches the tree from every SRAM.
export CTS_HANG_MACROS = $(MACROS)
export CTS_HANG_LEAD = 87
export CTS_HANG_REACH = 50

# Tree buffers
# Left to itself the tree builder made every buffer a BUFx24 (268 um2 of
# clock cells, mean arrival 302 ps at SS). The same tree of BUFx16f took
# 203 um2 and arrived 20 ps sooner, with sink slews under 26 ps at SS and
# 12% fewer endpoints short of hold. A mix of BUFx4 to BUFx12f was smaller
# still but let inner slews reach 119 ps.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L

# Routing
export MAX_ROUTING_LAYER = M6
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/../common/pre_route_fill.tcl

# ECO on the routed design (make tcr_lane-eco)
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 15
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

# Hand-off views
# The views step checks each output's arcs against the top's hold derate.
export VIEW_OUTPUT_CHECK = 1
