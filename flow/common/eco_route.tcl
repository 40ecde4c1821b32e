# Route every net of an ECO round again
#
# The fallback of eco_route.sh, for a round that touched too many nets for
# the held route or whose held route failed: every signal net is routed
# again from its guides, as the flow's own detailed route does (run 037:
# 8 passes, 1 h 14 min on the top; run 055: about 71 min at 12 threads).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Remove the wires of every signal net
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]] == 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: net [$net getName] has no global route"
  }
  incr count
}
puts "eco: routing all $count signal nets again"

# Route
set arguments [eco_route_arguments]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_all.rpt -droute_end_iter 64 \
  {*}$arguments -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: the route of every net left $violations routing violations"
if {$violations > 0} {
  error "eco: the route of every net left $violations violations"
}

# Check the route and write the repaired design
eco_write_routed
