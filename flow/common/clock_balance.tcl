# Balance the sub-trees below the clock trunk

# clock_trunk.tcl reaches every tap at one time, but the tree builder then
# builds each tap's and each clock gate's sub-tree on its own, without
# balancing them against each other. This script groups the registers by
# the sub-tree that clocks them (the ungated registers of each tap, and the
# registers behind each clock gate), times each group's mean arrival at
# the slow corner, and delays every group to the latest one's mean:
#
#   - a tap's chain of delay buffers sits ahead of its tap buffer and delays
#     all of its groups by the least that any of them needs;
#   - a clock gate's chain sits ahead of its clock pin and gives its group
#     the rest.
#
# Each chain's length is set again after the buffers are placed and timed,
# for CTS_BALANCE_PASSES passes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
if {$delay_master eq "NULL"} {
  error "clock_balance: no master $::env(CTS_BALANCE_BUFFER)"
}
set gate_pattern $::env(CTS_TRUNK_GATES)
# A hardened block's clock pin counts as a register that is clocked
# CTS_HANG_LEAD ps after it, its own mean insertion delay.
set macros [expr {[info exists ::env(CTS_HANG_MACROS)] ? $::env(CTS_HANG_MACROS) : {}}]
set lead [expr {[info exists ::env(CTS_HANG_LEAD)] ? $::env(CTS_HANG_LEAD) : 0}]
array set ::clock_balance [list block $block master $delay_master serial 0 macros $macros lead $lead]
set_propagated_clock [all_clocks]

# Timer pin of a database pin
proc balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers below a net, through buffers only, and the clock gates met
proc balance_walk {net gate_pattern} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match $gate_pattern $name]} {
        lappend gates $inst
      } elseif {$name in $::clock_balance(macros)} {
        lappend registers $iterm
      } elseif {[string match BUF* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

# Mean slow-corner arrival of a list of clock pins
proc balance_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [get_property [balance_pin $iterm] arrival_max_rise]
    if {$arrival eq ""} continue
    if {[[[$iterm getInst] getMaster] getName] in $::clock_balance(macros)} {
      set arrival [expr {$arrival + $::clock_balance(lead)}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

# The delay chain ahead of a pin, and the net that feeds it
# The chain's buffers are named after the pin's instance, so a later pass
# finds them.
proc balance_stem {iterm} {
  return "clock_balance_[string map {. _ [ _ ] _ \\ {} / _} [[$iterm getInst] getName]]"
}
proc balance_existing {iterm} {
  set stem [balance_stem $iterm]
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match "${stem}_*" [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
  return [list $chain $net]
}
proc balance_chain_length {iterm} {
  return [llength [lindex [balance_existing $iterm] 0]]
}

# Set the length of the delay chain ahead of a pin
proc balance_chain {iterm length} {
  set block $::clock_balance(block)
  set master $::clock_balance(master)
  set inst [$iterm getInst]
  set stem [balance_stem $iterm]
  lassign [balance_existing $iterm] chain feed
  if {[llength $chain] == $length} {
    return
  }

  # Take the old chain out and build the new one from the feed
  $iterm disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set net $feed
  for {set k 0} {$k < $length} {incr k} {
    set serial [incr ::clock_balance(serial)]
    set buffer [odb::dbInst_create $block $master "${stem}_${serial}"]
    set output [odb::dbNet_create $block "${stem}_${serial}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# Find the groups
# Taps are the trunk's last buffers, which drive the nets that the tree
# builder was given.
set taps {}
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set below 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      set below 1
    }
  }
  if {$below} {
    lappend taps $inst
  }
}
if {![llength $taps]} {
  error "clock_balance: no trunk taps found"
}
set tap_groups [dict create]
set gate_groups [dict create]
foreach tap $taps {
  lassign [balance_walk [[$tap findITerm Y] getNet] $gate_pattern] registers gates
  dict set tap_groups [$tap getName] [list $tap $registers $gates]
  foreach gate $gates {
    set output ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} continue
    dict set gate_groups [$gate getName] [list $gate [lindex [balance_walk $output $gate_pattern] 0]]
  }
}
puts "clock_balance: [llength $taps] taps, [dict size $gate_groups] clock gates"

# Report the spread of every register below the taps
proc balance_report {label tap_groups gate_groups} {
  set values {}
  set blocks {}
  foreach groups [list $tap_groups $gate_groups] {
    dict for {name entry} $groups {
      foreach iterm [lindex $entry 1] {
        set arrival [get_property [balance_pin $iterm] arrival_max_rise]
        if {$arrival eq ""} continue
        if {[[[$iterm getInst] getMaster] getName] in $::clock_balance(macros)} {
          lappend blocks [format %.1f $arrival]
        } else {
          lappend values $arrival
        }
      }
    }
  }
  if {[llength $blocks]} {
    puts "clock_balance: $label: hardened blocks' clock pins at [join [lsort -real $blocks] { }] ps"
  }
  set values [lsort -real $values]
  set n [llength $values]
  puts [format "clock_balance: %s: %d registers, mean %.1f, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f ps" \
    $label $n [expr {[tcl::mathop::+ {*}$values] / $n}] [lindex $values 0] \
    [lindex $values [expr {$n / 20}]] [lindex $values [expr {$n * 19 / 20}]] [lindex $values end]]
}

# Report each tap: its arrival, its own registers and its gates' registers
proc balance_taps {tap_groups gate_groups} {
  dict for {name entry} $tap_groups {
    lassign $entry tap registers gates
    set arrival [get_property [balance_pin [$tap findITerm Y]] arrival_max_rise]
    set own [balance_mean $registers]
    set gated {}
    foreach gate $gates {
      set mean [balance_mean [lindex [dict get $gate_groups [$gate getName]] 1]]
      if {$mean ne ""} {
        lappend gated [format %.0f $mean]
      }
    }
    puts [format "clock_balance: tap %s at %.1f ps: %d registers at %s ps, %d gates at %s ps" \
      $name $arrival [llength $registers] [expr {$own eq "" ? "-" : [format %.1f $own]}] \
      [llength $gates] [join [lsort -integer $gated] " "]]
  }
}

estimate_parasitics -placement
balance_taps $tap_groups $gate_groups
balance_report "before" $tap_groups $gate_groups

# Group means
proc balance_means {tap_groups gate_groups} {
  set means [dict create]
  dict for {name entry} $tap_groups {
    set mean [balance_mean [lindex $entry 1]]
    if {$mean ne ""} {
      dict set means tap:$name $mean
    }
  }
  dict for {name entry} $gate_groups {
    set mean [balance_mean [lindex $entry 1]]
    if {$mean ne ""} {
      dict set means gate:$name $mean
    }
  }
  return $means
}

# Mean delay of the chains' buffers, or the first guess while none stand
proc balance_unit {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_balance_* [$inst getName]]} continue
    set delay [expr {[get_property [balance_pin [$inst findITerm Y]] arrival_max_rise] -
      [get_property [balance_pin [$inst findITerm A]] arrival_max_rise]}]
    set total [expr {$total + $delay}]
    incr count
  }
  return [expr {$count ? $total / $count : $::env(CTS_BALANCE_UNIT_PS)}]
}

# The target is the latest group's mean before any chain, since a chain
# only adds delay
set target [tcl::mathfunc::max {*}[dict values [balance_means $tap_groups $gate_groups]]]

# Set the chains
for {set pass 0} {$pass < $::env(CTS_BALANCE_PASSES)} {incr pass} {
  set means [balance_means $tap_groups $gate_groups]
  set unit [balance_unit]

  # Taps first: each by the least that its groups need
  set changed 0
  set tap_shift [dict create]
  dict for {name entry} $tap_groups {
    lassign $entry tap registers gates
    set need {}
    if {[dict exists $means tap:$name]} {
      lappend need [expr {$target - [dict get $means tap:$name]}]
    }
    foreach gate $gates {
      if {[dict exists $means gate:[$gate getName]]} {
        lappend need [expr {$target - [dict get $means gate:[$gate getName]]}]
      }
    }
    if {![llength $need]} continue
    set input [$tap findITerm A]
    set have [balance_chain_length $input]
    set length [expr {max(0, $have + int(round([tcl::mathfunc::min {*}$need] / $unit)))}]
    if {$length != $have} {
      balance_chain $input $length
      incr changed
    }
    dict set tap_shift $name [expr {($length - $have) * $unit}]
  }

  # Then each gate, by what its tap left
  dict for {name entry} $tap_groups {
    lassign $entry tap registers gates
    foreach gate $gates {
      if {![dict exists $means gate:[$gate getName]]} continue
      set need [expr {$target - [dict get $means gate:[$gate getName]] - [dict get $tap_shift $name]}]
      set input [$gate findITerm CLK]
      set have [balance_chain_length $input]
      set length [expr {max(0, $have + int(round($need / $unit)))}]
      if {$length != $have} {
        balance_chain $input $length
        incr changed
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  balance_report [format "pass %d, target %.1f ps, %.1f ps a buffer, %d chains changed" \
    $pass $target $unit $changed] $tap_groups $gate_groups
  if {!$changed} break
}

# Split a group of register clock pins until each spans at most a limit
# Each cut is made at the median along the longer side of the group's box.
proc balance_split {iterms limit} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || $width + $height <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [balance_split $low $limit] [balance_split $high $limit]]
}

# Connected clock pins of a clock's edge-triggered registers
proc balance_register_pins {clock_name} {
  set iterms {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Centre of a group of pins
proc balance_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Tell a real load from the tree builder's dummy loads
# The tree builder hangs cells with an open output (clkload*) on leaf nets
# to even out their loads. They stay where they are.
proc balance_real_load {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Leaf nets of the other clocks
# A leaf buffer of the tree builder can end up driving registers a long
# way apart, where the wire alone exceeds the clock slew limit (an hclk
# leaf of run 020 spanned 91 x 67 um and reached 111 ps). Such a leaf gets
# a copy of its buffer for every group of registers that spans more than
# CTS_LEAF_SPAN_UM, fed from the same net and placed at the group's centre.
if {[info exists ::env(CTS_BALANCE_LEAF_CLOCKS)]} {
  set limit [expr {round($::env(CTS_LEAF_SPAN_UM) * $dbu)}]
  foreach clock_name $::env(CTS_BALANCE_LEAF_CLOCKS) {
    set leaf_pins [dict create]
    foreach iterm [balance_register_pins $clock_name] {
      dict lappend leaf_pins [$iterm getNet] $iterm
    }
    set copies 0
    dict for {net iterms} $leaf_pins {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set other_loads 0
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && $iterm ni $iterms && [balance_real_load $iterm]} {
          incr other_loads
        }
      }
      if {$other_loads} continue
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} continue
      set groups [balance_split $iterms $limit]
      if {[llength $groups] < 2} continue
      # Move the buffer and its dummy loads to the first group's centre
      lassign [balance_centre [lindex $groups 0]] x y
      foreach iterm [$net getITerms] {
        if {$iterm ni $iterms && ![[$iterm getInst] isFixed]} {
          [$iterm getInst] setLocation $x $y
        }
      }

      # Give every other group a copy of the buffer, fed ahead of any
      # delay chain
      set feed [lindex [balance_existing [$buffer findITerm A]] 1]
      foreach group [lrange $groups 1 end] {
        set serial [incr ::clock_balance(serial)]
        set name "[$buffer getName]_split_${serial}"
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $output
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $output
        }
        lassign [balance_centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
    }
    puts "clock_balance: $clock_name: $copies leaf buffers added for spans over $::env(CTS_LEAF_SPAN_UM) um"
  }
  detailed_placement
  estimate_parasitics -placement
}

# Leaf balance of the other clocks
# A clock in CTS_BALANCE_LEAF_CLOCKS keeps the tree builder's own tree,
# whose leaf buffers are then delayed, each by a chain ahead of it, to the
# latest leaf's mean. The hclk tree spread its registers over 60 ps at SS,
# with the latest a long way from the rest.
if {[info exists ::env(CTS_BALANCE_LEAF_CLOCKS)]} {
  foreach clock_name $::env(CTS_BALANCE_LEAF_CLOCKS) {
    set leaves [dict create]
    foreach iterm [balance_register_pins $clock_name] {
      set driver ""
      set inner 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[string match BUF* [[[$other getInst] getMaster] getName]] && [balance_real_load $other]} {
          set inner 1
        }
      }
      # Only a leaf buffer, which drives no other buffer, can be delayed
      # alone
      if {$inner || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      dict lappend leaves [$driver getName] $iterm
    }
    set leaf_target ""
    for {set pass 0} {$pass < $::env(CTS_BALANCE_PASSES)} {incr pass} {
      set means [dict create]
      dict for {name registers} $leaves {
        set mean [balance_mean $registers]
        if {$mean ne ""} {
          dict set means $name $mean
        }
      }
      if {$leaf_target eq ""} {
        set leaf_target [tcl::mathfunc::max {*}[dict values $means]]
        set values [lsort -real [dict values $means]]
        puts [format "clock_balance: %s: %d leaves from %.1f to %.1f ps" $clock_name \
          [llength $values] [lindex $values 0] [lindex $values end]]
      }
      set unit [balance_unit]
      set changed 0
      dict for {name mean} $means {
        set input [[$block findInst $name] findITerm A]
        set have [balance_chain_length $input]
        # Leave a leaf alone within 0.6 of a buffer of the target, or one
        # buffer more or less flips it past the target on every pass.
        set step [expr {($leaf_target - $mean) / $unit}]
        if {abs($step) < 0.6} {
          set step 0
        }
        set length [expr {max(0, $have + int(round($step)))}]
        if {$length != $have} {
          balance_chain $input $length
          incr changed
        }
      }
      detailed_placement
      estimate_parasitics -placement
      set values [lsort -real [dict values [dict map {name registers} $leaves {balance_mean $registers}]]]
      puts [format "clock_balance: %s: pass %d, %d chains changed, leaves from %.1f to %.1f ps" \
        $clock_name $pass $changed [lindex $values 0] [lindex $values end]]
      if {!$changed} break
    }
  }
}
