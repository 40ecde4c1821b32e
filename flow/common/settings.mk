# Team flow settings

common_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
repo_root := $(abspath $(common_dir)/../..)

# Platform copy written by flow/platform/setup_platform.sh
export PLATFORM = asap7
export PLATFORM_DIR = $(repo_root)/build/platform/asap7
export NUM_CORES = 4

# Sources from the level's design.json
design_json := $(repo_root)/designs/$(DESIGN_NAME).json
json_files := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_json))
export VERILOG_FILES := $(addprefix $(repo_root)/,$(json_files))

# Synthesis
# Yosys maps at the slow corner with LVT first, which also gives the flops
# and clock buffers their flavour. The adders go to ABC rather than the
# platform's adder map, whose full adders are slow at this clock.
export SYNTH_SCRIPT = $(common_dir)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Corners and macros
macro_libs = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(macro_libs)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(macro_libs)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(macro_libs)
export LAYER_PARASITICS_FILE = $(common_dir)/wire_rc.tcl

# Floorplan
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(common_dir)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(common_dir)/scan_stitch.tcl
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_CHAIN_MAX = 700
export SCAN_SYNC_FIRST_STAGES = *.meta_reg
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Placement
export TNS_END_PERCENT = 100

# Clock tree
# The stock repair after the tree runs before the port budgets can see the
# tree, so post_cts.tcl reads the SDC again and repairs then.
export COMMON_DIR = $(common_dir)
export PRE_CTS_TCL = $(common_dir)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(common_dir)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Hold out of a partition
# The top times its partitions' clock-to-output arcs early at this share of
# the view's value (tcr_top func.sdc). Run 062's partition gave early
# arrivals of 0.832 to 0.868 of the view's arc, output by output and at
# every corner, and the views step checks each output against this figure.
export PARTITION_OUTPUT_DERATE = 0.81

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
