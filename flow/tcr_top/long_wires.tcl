# Repeaters on long nets

# Set the leg length and the repeater
# Placement's repair buffers long nets into legs of up to about 140 um,
# mostly from BUFx2 and BUFx3, and global route's repair reads them on its
# estimate as within the slew limit. On the extraction of run 052 such
# legs ended at 0.25 to 0.27 ns on M4 and M6, and u_offset_history's
# now_q[20] leg, 139 um on M5 from a BUFx3, at 0.384 ns against 0.32;
# every top build has left one such leg over the limit. The wire's part of
# a slew grows with the square of its length: a leg of 100 um keeps
# (100/139)^2 = 52% of it, so the 0.384 ns leg would end under 0.26 ns
# even with 0.12 ns of it from the driver alone. Every two-pin net longer
# than LONG_WIRE_LEG_UM therefore gets evenly spaced repeaters, the raw-
# trace slices' BUFx8, so that no leg is longer than that.
#
# A net whose loads stand together within LONG_WIRE_CLUSTER_UM (half
# perimeter) is taken the same way, to the middle of its loads. Left to
# global route's repair, such a net from the south strip to the north band
# got a repeater at a partition's edge, and the incremental route of its
# new net stopped the step (GRT-0183, heap underflow in 3D maze routing,
# run 060).
set leg_um $::env(LONG_WIRE_LEG_UM)
set cluster_um $::env(LONG_WIRE_CLUSTER_UM)
set repeater_cell BUFx8_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the channels between them
# A point inside a partition moves to the middle of the nearest channel
# (or margin) at the same height, where the rows are.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcr_lane"} {
    lappend lanes [$inst getBBox]
  }
}
if {[llength $lanes] != 8} {
  error "long_wires: found [llength $lanes] partitions, expected 8"
}
set lanes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lanes]
set core [$block getCoreArea]
set gaps [list [expr {double([$core xMin] + [[lindex $lanes 0] xMin]) / 2 / $dbu}]]
for {set k 0} {$k < 8} {incr k} {
  set west [[lindex $lanes $k] xMax]
  set east [expr {$k < 7 ? [[lindex $lanes [expr {$k + 1}]] xMin] : [$core xMax]}]
  lappend gaps [expr {double($west + $east) / 2 / $dbu}]
}

# Return a point moved out of the partitions
proc long_wires_legal {x y lanes gaps dbu} {
  foreach box $lanes {
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] &&
        $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
      set best [lindex $gaps 0]
      foreach gap $gaps {
        if {abs($gap - $x) < abs($best - $x)} {
          set best $gap
        }
      }
      return [list $best $y]
    }
  }
  return [list $x $y]
}

# Return the centre of a pin in microns
proc long_wires_centre {iterm dbu} {
  set box [$iterm getBBox]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Find the long nets
# A net qualifies when one cell output drives cell inputs, none of them a
# clock pin, that stand together, and the driver stands further (x plus y)
# than a leg from their middle. The clock tree, the supplies and the port
# nets keep their own steps.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set driver ""
  set loads {}
  set skip 0
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && $driver eq ""} {
      set driver $iterm
      continue
    }
    set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || [dict exists $clock_pins $load_name] ||
        [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set skip 1
    }
    lappend loads $iterm
  }
  if {$driver eq "" || ![llength $loads] || $skip} {
    continue
  }

  # Take the middle of the loads, if they stand together
  set load_names {}
  set xs {}
  set ys {}
  foreach load $loads {
    lappend load_names "[[$load getInst] getName]/[[$load getMTerm] getName]"
    lassign [long_wires_centre $load $dbu] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $cluster_um} {
    continue
  }
  set x1 [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y1 [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  lassign [long_wires_centre $driver $dbu] x0 y0
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$span > $leg_um} {
    lappend found [list $net $load_names $x0 $y0 $x1 $y1 $span]
    puts [format "long_wires: %s, %.1f um from %s to %s" [$net getName] $span \
      "[[$driver getInst] getName]([[[$driver getInst] getMaster] getName])" \
      [expr {[llength $load_names] == 1 ? [lindex $load_names 0] : "[llength $load_names] loads"}]]
  }
}

# Return the path from a driver to its load
# The path goes first up or down from the driver, then across to the load.
# Where going up or down from the driver would cross a partition, it goes
# across to a channel (or margin) first, the one that makes the path
# shortest, then up or down the channel, then across to the load.
proc long_wires_path {x0 y0 x1 y1 lanes gaps dbu} {
  set crossing 0
  foreach box $lanes {
    if {$x0 * $dbu > [$box xMin] && $x0 * $dbu < [$box xMax] &&
        min($y0, $y1) * $dbu < [$box yMax] && max($y0, $y1) * $dbu > [$box yMin]} {
      set crossing 1
    }
  }
  if {!$crossing} {
    return [list $x0 $y0 $x0 $y1 $x1 $y1]
  }
  set best ""
  foreach gap $gaps {
    set detour [expr {abs($x0 - $gap) + abs($gap - $x1)}]
    if {$best eq "" || $detour < $best_detour} {
      set best $gap
      set best_detour $detour
    }
  }
  return [list $x0 $y0 $best $y0 $best $y1 $x1 $y1]
}

# Return the point at a distance along a path
proc long_wires_along {points along} {
  set rest $along
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$rest <= $length || $i + 5 >= [llength $points]} {
      set f [expr {$length > 0 ? min(1.0, $rest / $length) : 0.0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set rest [expr {$rest - $length}]
  }
}

# Insert the repeaters
# They stand at equal steps along the path. Each insertion goes in front
# of the load, so they end up in order from the driver. insert_buffer
# numbers the names it is given, so each repeater and its net are renamed
# after it, apart from each other (STA-1652).
set count 0
set longest 0
set detoured 0
foreach item $found {
  lassign $item net load_names x0 y0 x1 y1 span
  # One name at a time: get_pins misreads a list of escaped names
  set load_pins {}
  foreach load_name $load_names {
    lappend load_pins {*}[get_pins $load_name]
  }
  if {[llength $load_pins] != [llength $load_names]} {
    error "long_wires: [$net getName]: found [llength $load_pins] of [llength $load_names] load pins"
  }
  set points [long_wires_path $x0 $y0 $x1 $y1 $lanes $gaps $dbu]
  set length 0
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] xa ya xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  if {[llength $points] > 6} {
    incr detoured
  }
  set longest [expr {max($longest, $length)}]
  set steps [expr {int(ceil($length / $leg_um))}]
  for {set k 1} {$k < $steps} {incr k} {
    lassign [long_wires_along $points [expr {$length * $k / $steps}]] x y
    lassign [long_wires_legal $x $y $lanes $gaps $dbu] x y
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell \
      -load_pins $load_pins -location [list $x $y] \
      -buffer_name long_wire -net_name long_wire_net]]
    incr count
    set source [[$repeater findITerm Y] getNet]
    if {![$repeater rename long_wire_$count] || ![$source rename long_wire_net_$count]} {
      error "long_wires: names long_wire_$count taken"
    }
  }
}
puts "long_wires: $detoured paths go round a partition through a channel"
puts [format "long_wires: %d nets over %.0f um, longest path %.1f um, %d repeaters" \
  [llength $found] $leg_um $longest $count]

# Legalize
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

# Report the legs that are still long
# A repeater that legalization moved far, or one moved into a channel,
# can leave a leg over the length; the step reports each and fails on
# none, since the flow's own repair still sees them.
set over 0
for {set k 1} {$k <= $count} {incr k} {
  set repeater [$block findInst long_wire_$k]
  foreach pin {A Y} {
    set net [[$repeater findITerm $pin] getNet]
    set span 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [long_wires_centre $iterm $dbu] x0 y0
      }
    }
    foreach iterm [$net getITerms] {
      lassign [long_wires_centre $iterm $dbu] x1 y1
      set span [expr {max($span, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    if {$span > $leg_um * 1.25} {
      incr over
      puts [format "long_wires: leg %s of %.1f um" [$net getName] $span]
    }
  }
}
puts "long_wires: $over legs over 1.25 times the length after legalization"
