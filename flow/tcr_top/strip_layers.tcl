# Less M2 for global route over the south strip

# The south strip runs under the partition row, from the core's south edge
# to the partitions' south edge. Its long nets (time base, settings and
# reads on their way to each partition) run between placement buffers
# about 120 um apart. Global route put 463 of the 1,090 strip nets longer
# than 80 um on an M2 guide of over 60 um (run 039), and such legs ended
# between 0.31 and 0.35 ns of slew against 0.32 ns once routed (runs 039
# and 042). With 80% of M2 taken off over the strip, 33 did, with no
# overflow (run 045); M2 stays for the strip cells' own pin access.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcr_lane"} {
    set y [[$inst getBBox] yMin]
    if {$strip_north eq "" || $y < $strip_north} {
      set strip_north $y
    }
  }
}
if {$strip_north eq ""} {
  error "strip_layers: no partition found"
}
set die [$block getDieArea]
set strip [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double($strip_north) / $dbu}]]
set_global_routing_region_adjustment $strip -layer M2 -adjustment 0.8
puts [format "strip_layers: M2 reduced by 80%% from (%.3f, %.3f) to (%.3f, %.3f) um" {*}$strip]
