# Timing and electrical ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Check that no net is named as an instance
# Such a net loses its parasitics in the SPEF (STA-1652 on the clock trunk
# of commit 7b5fbff). The ECO reads the final report's SPEF, whose names
# must match the database, so a database built before the scripts named
# nets apart goes through make tcr_top-net-names first.
source [file join [file dirname [info script]] rename_nets.tcl]
set renamed [rename_instance_nets [ord::get_db_block]]
if {$renamed > 0} {
  error "eco: $renamed nets are named as instances, run make tcr_top-net-names first"
}

# Take off the flow's hold guards
# The final stage's SDC carries them at the partitions' clock pins and at
# the merge tree's capture registers, and reading func.sdc again without
# the settings does not remove them.
unset_clock_uncertainty -hold [get_pins {g_lane[*].u_lane/core_clk}]
unset_clock_uncertainty -hold [all_registers -clock_pins]

source $::env(COMMON_DIR)/eco.tcl
