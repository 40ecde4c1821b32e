# Channel placement blockages

# Keep cells out of the channels between partitions, from the row's
# bottom edge to its top edge. No horizontal routing layer crosses a
# partition, so a cell placed there reaches a cell in the next channel only
# by a detour through the band or the strip (run 020).
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcr_lane"} {
    lappend lanes [$inst getBBox]
  }
}
set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]

# Find the row ends, which the end caps mark
set caps {}
foreach inst [$block getInsts] {
  if {[string match PHY_EDGE_ROW_* [$inst getName]]} {
    lappend caps [$inst getBBox]
  }
}

# Block each gap between neighbouring partitions, between the end caps
# The end caps must stay inside usable rows, or legalization reports them
# as out of row.
set count 0
for {set k 1} {$k < [llength $lanes]} {incr k} {
  set west [lindex $lanes [expr {$k - 1}]]
  set east [lindex $lanes $k]
  set x_low [$west xMax]
  set x_high [$east xMin]
  set middle [expr {($x_low + $x_high) / 2}]
  foreach cap $caps {
    if {[$cap xMin] >= [$west xMax] && [$cap xMax] <= $middle} {
      set x_low [expr {max($x_low, [$cap xMax])}]
    } elseif {[$cap xMin] >= $middle && [$cap xMax] <= [$east xMin]} {
      set x_high [expr {min($x_high, [$cap xMin])}]
    }
  }
  set y_low [expr {max([$west yMin], [$east yMin])}]
  set y_high [expr {min([$west yMax], [$east yMax])}]
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  incr count
}
puts "channels: $count placement blockages between partitions"
