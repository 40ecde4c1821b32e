# Route the nets of an ECO round

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
set attempt 1
if {[env_var_exists_and_non_empty ECO_ROUTE_ATTEMPT]} {
  set attempt $::env(ECO_ROUTE_ATTEMPT)
}
set extra_path $::env(RESULTS_DIR)/6_0_eco_extra.txt

# Read the nets that repair touched
set reroute [dict create]
set nets_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
foreach name [split [string trim [read $nets_file]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in 6_0_eco.odb"
  }
  dict set reroute $name $net
}
close $nets_file
set touched_count [dict size $reroute]

# Route every net
# eco_route.sh sets ECO_ROUTE_ALL = 1 in every round by default, and after
# touched-net attempts that failed in a trial: every signal net is routed
# again from its guides, as the flow's own detailed route does (run 037:
# 8 passes, 1 h 14 min on the top).
set route_all [env_var_equals ECO_ROUTE_ALL 1]
if {$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

# Set aside the non-default rule of the kept nets
# Kept with their rule, the clock nets' double spacing is broken against
# the rails at their M1 and M2 pins in a new session (350 markers on
# tcr_lane), where the first route had judged those pin connections as
# access shapes, and no pass of the router clears them. Routing those
# nets again instead moves the clock arrivals that hold was repaired
# against. A kept net's wire stays as it was routed, so the rule is set
# aside for the route and given back before the database is written.
set ndr_kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  if {[dict exists $reroute [$net getName]]} continue
  dict set ndr_kept [$net getName] [$net getNonDefaultRule]
}
set ndr_count [dict size $ndr_kept]

# Add the nets that stopped earlier attempts
# Each line holds the attempt, then "pin" and a pin that DRT-1231 named
# (instance/pin, or PIN/port), or "net" and a kept net that a violation
# left at the end of the route. A net that is routed from its guides
# already cannot be helped by another attempt.
set added [dict create]
if {[file exists $extra_path]} {
  set extra_file [open $extra_path]
  set lines [split [string trim [read $extra_file]] \n]
  close $extra_file
  foreach line $lines {
    if {$line eq ""} continue
    lassign [split $line " "] stopped_attempt kind object
    set net NULL
    if {$kind eq "net"} {
      set net [$block findNet $object]
    } elseif {[string match PIN/* $object]} {
      set bterm [$block findBTerm [string range $object 4 end]]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    } else {
      set slash [string last / $object]
      set inst [$block findInst [string range $object 0 $slash-1]]
      set term [string range $object $slash+1 end]
      if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
        set net [[$inst findITerm $term] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "eco: $kind $object from attempt $stopped_attempt has no net in 6_0_eco.odb"
    }
    set name [$net getName]
    if {[dict exists $added $name]} continue
    if {[dict exists $reroute $name]} {
      error "eco: $kind $object stopped attempt $stopped_attempt on net $name, which is routed from its guides already"
    }
    dict set reroute $name $net
    dict set added $name $stopped_attempt
    puts "eco: attempt $attempt routes $name again, for $kind $object (attempt $stopped_attempt)"
  }
}
set last_attempt [expr {$attempt - 1}]
if {!$route_all && $attempt > 1 && $last_attempt ni [dict values $added]} {
  error "eco: attempt $last_attempt stopped only on nets that are routed again already"
}

# Remove the wires of those nets and the guides of all others
# The router assigns tracks to every net that has guides, even to one that
# keeps its wires, and both sets of shapes then stand. A net with wires and
# no guides keeps its route unless a violation lies on it.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $reroute [$net getName]]} {
    $net clearGuides
    if {[dict exists $ndr_kept [$net getName]]} {
      $net setNonDefaultRule NULL
    }
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getGuides]] == 0 &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco: net [$net getName] has no global route"
  }
}
puts "eco: attempt $attempt routes [dict size $reroute] nets ($touched_count touched by repair,\
  [dict size $added] from earlier attempts)\
  and keeps the wires of $kept nets ($ndr_count of them with their non-default rule set aside)"

# Route
# A kept wire that reaches a pin away from this session's access points
# can stop the router with DRT-1231 (SE and SI of scan flops on tcr_lane
# and tcr_top). The error leaves the router's own copy of the design half
# routed, so eco_route.sh starts a new session with that pin's net added.
# The route ends after the fourth pass, because the later passes work from
# the guides of the nets on a violation and kept nets have none. On
# tcr_lane two more passes left 56 violations, and the next grew to 34 GB.
set end_iteration 3
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  set end_iteration $::env(ECO_ROUTE_END_ITERATION)
}
if {$route_all} {
  set end_iteration 64
}
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc_$attempt.rpt
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration {*}$arguments -verbose 1

# Hand the kept nets on violations to the next attempt
set violations [drt::detailed_route_num_drvs]
puts "eco: attempt $attempt left $violations routing violations"
if {$violations > 0} {
  set report_file [open $drc_report]
  set report [read $report_file]
  close $report_file
  set blamed [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $reroute $name]} continue
    dict set blamed $name 1
  }
  set extra_file [open $extra_path a]
  foreach name [dict keys $blamed] {
    puts $extra_file "$attempt net $name"
  }
  close $extra_file
  error "eco: attempt $attempt left $violations violations, [dict size $blamed] kept nets on them"
}

# Check the route
if {![design_is_routed -verbose]} {
  error "eco: nets left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Give the kept nets their rule back and write the repaired design
dict for {name rule} $ndr_kept {
  [$block findNet $name] setNonDefaultRule $rule
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
