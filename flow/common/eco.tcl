# Timing and electrical ECO on a routed level

# Load the routed design
# A level script may have loaded it already, and load_design then keeps it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {[env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL]} {
  source $::env(PRE_FINAL_REPORT_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach name {ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN
  ECO_REPEATER_CELL ECO_REPEATER_REACH_UM ECO_SPLIT_FANOUT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set in the level's config.mk"
  }
}

# Drop the flow's hold guards
# The guards stand in for the estimates' error, and the ECO times the
# extracted wires. Reading the SDC again below replaces the guarded input
# delays of the final stage's SDC. PARTITION_OUTPUT_DERATE stays, because it
# stands in for the partitions' views, which the ECO reads as well.
unset -nocomplain ::env(INPUT_HOLD_GUARD) ::env(PARTITION_HOLD_GUARD) ::env(TREE_HOLD_GUARD)

# Read the final report's extraction
# The final report extracts after it has written the database, so its SPEF
# matches the wires loaded here. It is read for each corner because one
# read left the fast corner's hold 6 ps off sign-off. Each net is reduced as
# it is read, so that the resizer finds its model and does not estimate the
# net again.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/6_final.odb]} {
  error "eco: $spef is missing or older than 6_final.odb, run the final report again"
}
foreach scene [sta::scenes] {
  read_spef -corner $scene -reduce $spef
}

# Read the constraints again, on the extraction
# Port budgets count from the register that at_mean_arrival finds nearest
# the mean clock arrival. Picked before the SPEF, on unloaded clock wires,
# that register stood 22 ps before the mean at FF and 28 ps at SS on the
# extraction (run 052), so every input path read 22 ps worse hold and 28 ps
# better setup than sign-off. The SPEF is read again after the SDC because
# its set_load is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene -reduce $spef
}

# Estimate only the nets that repair changes
# Without a source the resizer times new nets on wire-load models
# (EST-0027), and estimate_parasitics would replace the extraction of
# every net. The detailed_routing source builds changed nets from the
# global routes loaded from the guides, which miss pins on this database
# (RSZ-0074 in repair_design), so changed nets get placement estimates.
est::set_parasitics_src placement

puts "eco: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -format end

# Return the pins over a limit, from the report of check_types
# Every line that the report marks as violated must name a pin.
proc eco_violators {option} {
  sta::redirect_string_begin
  report_check_types $option -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex [string trim $line] 0]
    if {[llength [get_pins -quiet $name]] != 1} {
      error "eco: no pin in the violation line '$line'"
    }
    if {$name ni $pins} {
      lappend pins $name
    }
  }
  return $pins
}

# Decide which classes the round repairs
# A class that passes on the extraction is left as it is, so that a round
# changes only what it must; each class that fails is repaired to its
# margin. A level that passes every class gets no round at all, and its
# database stays as the final stage wrote it.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
set slew_pins [eco_violators -max_slew]
set cap_pins [eco_violators -max_capacitance]
set repair_classes {}
if {[llength $slew_pins] || [llength $cap_pins]} {
  lappend repair_classes electrical
}
if {$setup_worst < 0} {
  lappend repair_classes setup
}
if {$hold_worst < 0} {
  lappend repair_classes hold
}
puts [format "eco: worst setup %.4f ns, worst hold %.4f ns, %d slew pins, %d capacitance pins" \
  [expr {$setup_worst * 1e9}] [expr {$hold_worst * 1e9}] [llength $slew_pins] [llength $cap_pins]]
set clean_mark $::env(RESULTS_DIR)/6_0_eco_clean.txt
file delete -force $clean_mark $::env(RESULTS_DIR)/6_0_eco_nets.txt $::env(RESULTS_DIR)/6_0_eco.odb
if {![llength $repair_classes]} {
  set mark [open $clean_mark w]
  puts $mark "eco: nothing to repair on [file tail $spef], the final database stands"
  close $mark
  puts "eco: nothing to repair, no round"
  exit 0
}
if {[env_var_equals ECO_CHECK_ONLY 1]} {
  error "eco: [join $repair_classes {, }] still fail, and ECO_CHECK_ONLY allows no round"
}
puts "eco: the round repairs [join $repair_classes {, }]"

# Record the cells and the pins of every net
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Global route's region settings of the level
# A round's global route is set up afresh in this session, without the
# flow's PRE_GLOBAL_ROUTE_TCL. A level names here the part of it that sets
# up the router (the top's south strip: strip_layers.tcl), so that the
# round gives new and repaired nets guides off the layers that the flow
# keeps them off. In run 041 a strip leg that passed before the round ended
# at 0.353 ns on M2 after it. The script runs inside a procedure, so that
# its variables stay its own.
proc eco_global_route_settings {script} {
  source $script
}
if {[env_var_exists_and_non_empty ECO_GLOBAL_ROUTE_TCL]} {
  eco_global_route_settings $::env(ECO_GLOBAL_ROUTE_TCL)
}

# Return the longest wire segment of a net: length, box and layer
proc eco_longest_segment {net} {
  set best [list -1]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $best
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$length > [lindex $best 0]} {
        set best [list $length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [[$shape getTechLayer] getName]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $best
}

set dbu [$block getDbUnitsPerMicron]

# Repair against the extracted wires
remove_fillers
global_route -start_incremental

# Split the loads of the short nets over the slew limit
# A net with many loads on short wires can break the limit on the
# extraction although the estimates passed it, and repair_design does not
# always mend it: in run 057 repair_design split a BUFx10's 100 loads
# (0.367 ns at SS) once, the BUFx16f that then drove 85 of them over
# 142 um of M2 to M6 within about 40 by 10 um left its far loads at
# 0.325 ns after the route, and in the next round repair_design found the
# violation and inserted nothing. So before repair_design, such a net,
# whose longest segment is within half the repeater's reach and which has
# more than ECO_SPLIT_FANOUT loads, has its loads sorted from west to east
# and cut into groups of at most that many, each behind a repeater cell at
# the group's centre, driven by the net's own driver.
set splits 0
if {"electrical" in $repair_classes} {
  set over [dict create]
  foreach name $slew_pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    set net_name [$net getName]
    if {![dict exists $pins_before $net_name] || [$net getWire] eq "NULL" ||
        [$net getSigType] eq "CLOCK"} continue
    dict set over $net_name 1
  }
  foreach net_name [dict keys $over] {
    set net [$block findNet $net_name]
    set pins {}
    set loads {}
    foreach iterm [$net getITerms] {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin_name
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $pin_name]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {[dict get $pins_before $net_name] ne [lsort $pins]} continue
    set count [llength $loads]
    if {$count <= $::env(ECO_SPLIT_FANOUT)} continue
    lassign [eco_longest_segment $net] length
    if {$length >= $::env(ECO_REPEATER_REACH_UM) * $dbu / 2.0} continue
    set groups [expr {($count + $::env(ECO_SPLIT_FANOUT) - 1) / $::env(ECO_SPLIT_FANOUT)}]
    set size [expr {($count + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set load_pins {}
      foreach load $group {
        lassign $load x y pin_name
        incr sum_x $x
        incr sum_y $y
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
          error "eco: no single pin $pin_name on $net_name"
        }
        lappend load_pins $pin
      }
      set x [expr {double($sum_x) / [llength $group] / $dbu}]
      set y [expr {double($sum_y) / [llength $group] / $dbu}]
      set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) \
        -load_pins $load_pins -location [list $x $y] -net [get_nets $net_name] \
        -buffer_name eco_split -net_name eco_split_net]]
      incr splits
      set source [[$cell findITerm Y] getNet]
      if {![$cell rename eco_split_$splits] || ![$source rename eco_split_net_$splits]} {
        error "eco: split names eco_split_$splits taken"
      }
      puts [format "eco: eco_split_%d on %s at (%.2f, %.2f) um before %d of its %d loads" \
        $splits $net_name $x $y [llength $group] $count]
    }
  }
}
puts "eco: $splits repeaters before groups of loads"
if {"electrical" in $repair_classes} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# Keep the placement source through repair_timing
# repair_timing turns a routed design over to the detailed_routing source,
# so design_is_routed answers no while it runs.
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
if {"setup" in $repair_classes} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
}
if {"hold" in $repair_classes} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
}
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# Split the long wires that still break the slew limit
# repair_design buffers a net on the platform's wire estimate, which can
# read a long channel crossing as within reach. In run 037 a buffer that
# the round itself added, wire15725, took 0.363 ns at its input after its
# net climbed 137 um of channel on the routed database, and no driver size
# brought it under 0.32 ns. A load pin that is still over the limit on the
# extraction, and whose net's longest segment is beyond half the
# repeater's reach, gets a repeater at the middle of that segment, which is
# on the way from the driver to the far loads on a two-pin net. Nets that
# repair changed are timed on estimates and are left to the next round.
set repeaters 0
if {"electrical" in $repair_classes} {
  set split [dict create]
  foreach name [eco_violators -max_slew] {
    set pin [get_pins $name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set net_name [$net getName]
    if {![dict exists $pins_before $net_name]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {[dict get $pins_before $net_name] ne [lsort $pins]} continue
    dict lappend split $net_name $pin
  }
  dict for {net_name load_pins} $split {
    set net [$block findNet $net_name]
    lassign [eco_longest_segment $net] length x0 y0 x1 y1 layer
    set length_um [expr {double($length) / $dbu}]
    if {$length_um < $::env(ECO_REPEATER_REACH_UM) / 2.0} {
      puts [format "eco: %s breaks the slew limit with its longest segment %.1f um, no repeater" \
        $net_name $length_um]
      continue
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set options [list -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $load_pins \
      -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      lappend options -net [get_nets $net_name]
    }
    set repeater [sta::sta_to_db_inst [insert_buffer {*}$options]]
    incr repeaters
    # insert_buffer numbers the names it is given; the net keeps a name of
    # its own, apart from the instance's (STA-1652).
    set source [[$repeater findITerm Y] getNet]
    if {![$repeater rename eco_repeater_$repeaters] || ![$source rename eco_repeater_net_$repeaters]} {
      error "eco: repeater names eco_repeater_$repeaters taken"
    }
    puts [format "eco: eco_repeater_%d on %s at (%.2f, %.2f) um, the middle of %.1f um of %s, before %s" \
      $repeaters $net_name $x $y $length_um $layer [join [lmap pin $load_pins {get_full_name $pin}] {, }]]
  }
}
puts "eco: $repeaters repeaters on long wires"

puts "eco: timing after repair, on estimates for the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill before routing, as the flow does
# filler_placement fills a gap the same way each time, so every gap that
# the ECO left alone gets back the fillers and decaps that it had.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_route -end_incremental

# Find the nets whose pins changed, moved or were resized
set cell_changes [dict create new 0 resized 0 moved 0]
set changed_boxes {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr cell_changes new
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    dict incr cell_changes resized
  } elseif {[dict get $cells_before $name] ne
            [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr cell_changes moved
  } else {
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }

  # Repair can also leave a net without its wire and with the same pins
  # (_02502_ on tcr_lane), and the route would then leave it open.
  if {[$net getWire] eq "NULL" && [llength $pins] > 1} {
    dict set touched $name $net
  }
}
set pin_nets [dict size $touched]

# Add the nets whose wires run over a changed cell
# A kept wire on M1 to M3 that crosses the place where a new or moved
# cell now stands shorts its pins or blocks their access, and the router
# cannot move a wire that it was given no guides for: in run 040's first
# attempt three such nets over one new repeater kept 3 violations through
# every pass. Their wires are routed again with the touched nets. The box
# of each changed cell grows by 0.1 um, about three M2 tracks.
# The grown boxes are binned on a 10 um grid, so that each wire shape is
# compared only with the boxes in the bins that it crosses.
set halo [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
set grown {}
set bins [dict create]
foreach box $changed_boxes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lappend grown $box
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set over_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![llength $grown]} continue
  set hit 0
  $paths begin $wire
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 3} continue
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for {set bx [expr {$sx0 / $bin_size}]} {!$hit && $bx <= $sx1 / $bin_size} {incr bx} {
        for {set by [expr {$sy0 / $bin_size}]} {!$hit && $by <= $sy1 / $bin_size} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach box [dict get $bins $bx,$by] {
            lassign $box x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} break
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr over_count
  }
}
odb::delete_dbWirePathItr $paths
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $path_shape
puts "eco: [dict get $cell_changes new] cells new, [dict get $cell_changes resized] resized,\
  [dict get $cell_changes moved] moved; $pin_nets nets on their pins and $over_count more over them,\
  [dict size $touched] nets touched"

# Hand the touched nets to the route
# The route runs in sessions of its own (eco_route.sh), each from this
# database, so that a route that stops can start again from it.
set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $nets_file $name
}
close $nets_file
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
