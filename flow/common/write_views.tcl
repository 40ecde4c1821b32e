# Hand-off views of a hardened level

# Read the routed layout at one corner
# Each corner gets a session of its own. With several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set libraries [dict create \
  SS $::env(WC_NLDM_LIB_FILES) \
  TT $::env(TC_NLDM_LIB_FILES) \
  FF $::env(BC_NLDM_LIB_FILES)]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
puts "write_views: $name at $corner"

# Read the constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, which
# the top would then count twice. The scan controls stay free, so that the
# model keeps the shift arcs for the top's own case analysis.
set ::env(SCAN_CONTROLS_FREE) 1
set ::env(TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Measure the clock insertion delay
# From the clock pin to every register and SRAM clock pin, midway between
# early and late as the port budgets count it
set report [open $views/${name}_$corner.latency.txt w]
foreach clock [all_clocks] {
  set groups [dict create registers {} srams {}]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    set group [expr {[string match fakeram* $master] ? "srams" : "registers"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    dict lappend groups $group [expr {($late + $early) / 2}]
  }
  dict for {group values} $groups {
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s %s %s: %d pins, mean %.1f ps, from %.1f to %.1f ps" $name $corner $group \
      [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $report $line
    puts "write_views: $line"
  }
}
close $report

# Write the timing model
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
puts "write_views: wrote $views/${name}_$corner.lib"

# Check the top's hold derate on the output arcs
# The top times each clock-to-output arc of a partition's view for hold at
# PARTITION_OUTPUT_DERATE of its value. Every output's early arrival here
# must stay 3 ps above that, at the SDC's load and at 1 fF, because the top
# also reads the clock pin up to 2.5 ps later than flat timing does (run 062).
if {[info exists ::env(VIEW_OUTPUT_CHECK)]} {
  set derate $::env(PARTITION_OUTPUT_DERATE)
  set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
  set report [open $views/${name}_$corner.outputs.txt w]
  puts $report [format "%-24s %5s %5s %9s %9s %9s %6s" output load edge late_ps early_ps margin_ps ratio]
  set short 0
  set worst ""
  foreach load {10 1} {
    set_load $load [all_outputs]
    foreach edge {rise fall} {
      set late [dict create]
      set early [dict create]
      foreach end [find_timing_paths -path_delay max -${edge}_to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        dict set late [get_full_name [get_property $end endpoint]] [expr {[$end data_arrival_time] * 1e12}]
      }
      foreach end [find_timing_paths -path_delay min -${edge}_to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        dict set early [get_full_name [get_property $end endpoint]] [expr {[$end data_arrival_time] * 1e12}]
      }
      foreach port $outputs {
        if {![dict exists $late $port] && ![dict exists $early $port]} {
          puts $report [format "%-24s %5s %5s no path" $port $load $edge]
          continue
        }
        if {![dict exists $late $port] || ![dict exists $early $port]} {
          puts $report [format "%-24s %5s %5s only one of late and early" $port $load $edge]
          incr short
          continue
        }
        set margin [expr {[dict get $early $port] - $derate * [dict get $late $port]}]
        set ratio [expr {[dict get $early $port] / [dict get $late $port]}]
        puts $report [format "%-24s %5s %5s %9.1f %9.1f %9.1f %6.3f" $port $load $edge \
          [dict get $late $port] [dict get $early $port] $margin $ratio]
        if {$margin < 3.0} {
          incr short
        }
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $port $load $edge $ratio]
        }
      }
    }
  }
  close $report
  if {$worst eq ""} {
    error "write_views: no output of $name has a clock-to-output path at $corner"
  }
  puts [format "write_views: %s %s outputs at derate %s: worst margin %.1f ps on %s (%s fF, %s), ratio %.3f" \
    $name $corner $derate {*}$worst]
  if {$short > 0} {
    error "write_views: $short output arcs of $name at $corner under 3 ps of margin at derate $derate, see $views/${name}_$corner.outputs.txt"
  }
}

# Write the abstract once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "write_views: wrote $views/$name.lef"
}
