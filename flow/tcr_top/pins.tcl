# tcr_top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set lane_master [[ord::get_db] findMaster tcr_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_pitch [expr {floor(($lane_width + $::env(TOP_CHANNEL_UM)) / 0.432) * 0.432}]
set macro_width $::env(TOP_MACRO_COLUMN_UM)

# Pins of a group stand 12 M5 tracks apart on the south and north edges,
# 6 in the output streams at the middle of the north edge, and 18 M4
# tracks apart on the west edge. Both layers have their first track
# 0.012 um from the origin and a pitch of 0.048 um.
set edge_pitch 0.576
set stream_pitch 0.288
set west_pitch 0.864

# Bits of a bus, or the port itself, most significant first
proc port_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$bus\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 10 "No port named $bus"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Bits from low up to high of a bus, which is the partition's order from
# west to east
proc bus_slice {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Centre of the partition pins whose names match, in the partition's frame
proc lane_pin_centre {patterns} {
  set sum 0.0
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mterm [[[ord::get_db] findMaster tcr_lane] getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        incr count
        break
      }
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Lay groups along one edge near their wanted centres, in order, each at
# its own pitch, pushing a group along where it would overlap the previous.
proc place_edge {edge groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set layer [expr {$edge eq "west" ? "M4" : "M5"}]
  set size [expr {$edge eq "west" ? {0.2 0.024} : {0.024 0.2}}]
  set limit [expr {$edge eq "west" ? $die_height : $die_width}]
  set placed {}
  set next 2.0
  foreach group [lsort -real -index 0 $groups] {
    lassign $group centre names pitch
    set start [expr {max($next, $centre - ([llength $names] - 1) * $pitch / 2.0)}]
    lappend placed [list $start $names $pitch]
    set next [expr {$start + [llength $names] * $pitch}]
  }
  if {$next > $limit - 2.0} {
    utl::error FLW 11 "Pins of the $edge edge overrun it by [format %.1f [expr {$next - $limit + 2.0}]] um"
  }
  foreach group $placed {
    lassign $group position names pitch
    set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    foreach name $names {
      switch $edge {
        south { set location [list $position 0.1] }
        north { set location [list $position [expr {$die_height - 0.1}]] }
        west { set location [list 0.1 $position] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
  }
}

# South and north: each lane under its partition
# The lane and scan groups stand under the partition's own pins of the same
# kind. The raw-trace slice takes a corridor straight across the partition,
# in the gap between the supply columns over its middle and over its east
# SRAM column, which keeps it clear of the partition's lane pins at the
# west of its south edge and of the output streams at the middle of the
# north edge.
set lane_centre [lane_pin_centre {lane_data* lane_ctrl* lane_valid}]
set scan_centre [lane_pin_centre {scan_in* scan_out*}]
if {$lane_centre eq ""} { set lane_centre [expr {$lane_width * 0.25}] }
if {$scan_centre eq ""} { set scan_centre [expr {$lane_width * 0.5}] }
set raw_centre [expr {(($lane_width + $macro_width) / 2.0 + $lane_width - $macro_width) / 2.0}]
set south_groups {}
set north_groups {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$::env(TOP_WEST_UM) + $lane * $lane_pitch}]
  set lane_group [concat \
    [bus_slice lane_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [bus_slice lane_ctrl [expr {4 * $lane}] [expr {4 * $lane + 3}]] \
    [bus_slice lane_valid $lane $lane]]
  set scan_group [concat \
    [bus_slice scan_in [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    [bus_slice scan_out [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  set raw_in_group [bus_slice raw_in [expr {36 * $lane}] [expr {36 * $lane + 35}]]
  set raw_out_group [bus_slice raw_out [expr {36 * $lane}] [expr {36 * $lane + 35}]]
  lappend south_groups [list [expr {$x + $lane_centre}] $lane_group $edge_pitch]
  lappend south_groups [list [expr {$x + $scan_centre}] $scan_group $edge_pitch]
  lappend south_groups [list [expr {$x + $raw_centre}] $raw_in_group $edge_pitch]
  lappend north_groups [list [expr {$x + $raw_centre}] $raw_out_group $edge_pitch]
}

# North centre: ordered stream west of the clock, records east of it,
# over the channel between partitions 3 and 4 where the root sits
set centre [expr {$::env(TOP_WEST_UM) + 3 * $lane_pitch + ($lane_width + $lane_pitch) / 2.0}]
set ord_group [concat ord_valid ord_ready [port_bits ord_data]]
set lat_group [concat [port_bits lat_data] lat_valid lat_ready]
lappend north_groups [list [expr {$centre - ([llength $ord_group] + 1) * $stream_pitch / 2.0}] $ord_group $stream_pitch]
lappend north_groups [list $centre core_clk $stream_pitch]
lappend north_groups [list [expr {$centre + ([llength $lat_group] + 1) * $stream_pitch / 2.0}] $lat_group $stream_pitch]

place_edge south $south_groups
place_edge north $north_groups

# West: the top's own scan chains and test controls low, then the AHB-Lite
# slave with its clock and reset beside the row, then the core reset and
# the time-base load level with the band. The chain ports rise in index
# from the south, the order in which the stitch hands them out, so the
# hclk chain takes the last pair below the AHB-Lite pins.
# The core_clk inputs stand level with the band because no horizontal
# layer crosses a partition. Level with the row, their nets were placed
# across the channels and routed round through the band (run 020).
set test_group [concat [bus_slice scan_in 64 81] [bus_slice scan_out 64 81] scan_en test_mode]
set ahb_group [concat hresetn hclk ahb_hsel ahb_hready ahb_hwrite \
  [port_bits ahb_htrans] [port_bits ahb_hsize] [port_bits ahb_haddr] [port_bits ahb_hwdata] \
  ahb_hreadyout ahb_hresp [port_bits ahb_hrdata]]
set core_group [concat core_rst_n tbase_load [port_bits tbase_value]]
set row_middle [expr {$::env(TOP_STRIP_UM) + [$lane_master getHeight] / double($dbu) / 2.0}]
set band_middle [expr {$die_height - $::env(TOP_BAND_UM) / 2.0}]
place_edge west [list \
  [list 0.0 $test_group $west_pitch] \
  [list $row_middle $ahb_group $west_pitch] \
  [list $band_middle $core_group [expr {$west_pitch / 2.0}]]]

# Every port must now have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 12 "Ports without a place: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
