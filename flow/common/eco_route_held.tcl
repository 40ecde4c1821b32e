# Route the touched nets of an ECO round, with every kept net held
#
# Every net that the round did not touch keeps its wire exactly: for the
# route it becomes a special net whose shapes are fixed special wiring, so
# that the router neither routes it nor blames it for a violation. Only the
# touched nets are routed. Earlier touched-net routes that cleared the kept
# nets' guides (runs 040, 041, 043) or kept them (run 048) left violations
# on kept nets that no pass could mend; held so, the partition's round
# routed to zero with every kept net unchanged (run 053), and so did a
# round of 15 new cells on the top (run 057).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set start [clock seconds]

# Print a step with the seconds since the design was loaded
proc eco_held_step {text} {
  puts [format "eco: held route %5d s, %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the nets that repair touched
set touched [dict create]
set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach name [split [string trim [read $nets_file]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in 6_0_eco.odb"
  }
  dict set touched $name $net
}
close $nets_file

# Check that every touched net has a global route
# eco.tcl routes the repaired nets globally (global_route -start_incremental
# and -end_incremental), and the nets over new cells keep the guides of the
# flow's own global route.
set no_guides {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend no_guides $name
  }
}
if {[llength $no_guides]} {
  error "eco: [llength $no_guides] touched nets have no global route, first [lindex $no_guides 0]"
}
eco_held_step "[dict size $touched] touched nets, each with guides"

# Copy a routed wire into special wiring of its own net
# The router extends a special segment of shape type NONE by half its width
# at both ends, so the copies are COREWIRE, which it takes as drawn. The
# path iterator skips the patches (RECT), so they are read from the wire's
# opcodes, each one relative to the last point that the decoder passed.
proc eco_hold_wire {net wire} {
  set swire [odb::dbSWire_create $net FIXED]
  set count 0

  # Copy segments and vias
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr count
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # Collect the patches' offsets in wire order
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }

  # Place each patch at its point and layer
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set patch 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patch] x0 y0 x1 y1
      if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        error "eco: a patch of [$net getName] is odd in both directions, which the router refuses"
      }
      odb::dbSBox_create $swire [$decoder getLayer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] COREWIRE
      incr patch
      incr count
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$patch != [llength $offsets]} {
    error "eco: [$net getName] has [llength $offsets] patches in its opcodes and $patch in its decoder"
  }
  return $count
}

# Hold every kept net as special wiring
# The wire itself is detached, not destroyed, and goes back to its net
# after the route. A kept net's non-default rule and guides are taken off
# for the route and given back after it: the next round's nets over its
# new cells, and a route of every net, are routed from those guides.
set held [dict create]
set ndr_held [dict create]
set guides_held [dict create]
set shapes 0
set open_kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_kept [$net getName]
    }
    continue
  }
  incr shapes [eco_hold_wire $net $wire]
  $wire detach
  dict set held [$net getName] [list $net $wire]
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set ndr_held [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides_held [$net getName] $guides
  $net clearGuides
  $net setSpecial
}
if {[llength $open_kept]} {
  error "eco: [llength $open_kept] kept nets have pins and no wire, first [lindex $open_kept 0]"
}
eco_held_step "[dict size $held] kept nets held with $shapes special shapes\
  ([dict size $ndr_held] non-default rules set aside)"

# Drop the stored access points
# The router skips the pins of special nets in pin access, and those pins
# keep the access points stored by the flow's own route. When the router
# writes its access points back it clears the stored ones first and then
# sets the old ones on those pins again, and it crashed there (signal 11
# in dbITerm::setAccessPoint, after a clean route, run 053). Without stored
# access points the held pins get none and the route is written.
set indices [dict create]
foreach inst [$block getInsts] {
  dict set indices [$inst getPinAccessIdx] 1
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach index [dict keys $indices] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
eco_held_step "stored access points dropped"

# Remove the touched nets' wires
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets
# With no pass limit: in runs 053 and 057 only the router's last pass (its
# stubborn tiles) took the last violations to zero.
set arguments [eco_route_arguments]
eco_held_step "detailed_route $arguments"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_held.rpt -droute_end_iter 64 \
  {*}$arguments -verbose 1
set violations [drt::detailed_route_num_drvs]
eco_held_step "the route left $violations routing violations"

# Give the kept nets back their own wires and rules
dict for {name entry} $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
dict for {name rule} $ndr_held {
  [$block findNet $name] setNonDefaultRule $rule
}
set guide_count 0
dict for {name guides} $guides_held {
  set net [$block findNet $name]
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
    incr guide_count
  }
}
eco_held_step "[dict size $held] kept nets regular again, with $guide_count guides"
if {$violations > 0} {
  error "eco: the held route left $violations violations"
}

# Check the route and write the repaired design
eco_write_routed
eco_held_step "wrote 6_1_fill.odb"
