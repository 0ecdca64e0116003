set results $::env(RESULTS_DIR)

# ROUTE ATTEMPTS
# Each attempt is a session of its own, started from here. A router that has
# stopped keeps its memory until its session ends, and the transform's next
# attempt beside it ran out of memory.
if {![info exists ::env(REROUTE_ATTEMPT)]} {
  file delete $results/5_5_reroute_retry.odb $results/5_5_reroute_next.odb
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set ::env(REROUTE_ATTEMPT) $attempt
    if {![catch {exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr}]} {
      exit
    }
    if {![file exists $results/5_5_reroute_next.odb]} {
      error "reroute: attempt $attempt failed"
    }
    file rename -force $results/5_5_reroute_next.odb $results/5_5_reroute_retry.odb
  }
  error "reroute: no attempt succeeded"
}

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_snapshot.tcl]
set attempt $::env(REROUTE_ATTEMPT)
set input [expr {$attempt == 1 ? $::env(REPAIR_OUTPUT) : "5_5_reroute_retry"}]
load_design $input.odb $::env(REPAIR_OUTPUT).sdc
source $results/$::env(REPAIR_OUTPUT).tcl
set block [ord::get_db_block]

# Only the nets that the repair changed have lost their wires. The router
# keeps every routed net through its first passes and takes one up again only
# where a violation lies next to it. A third attempt routes every signal net.
if {$attempt >= 3} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute: attempt $attempt routes every signal net again"
}
set wires_before [wire_snapshot $block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "reroute: $unrouted nets to route, [dict size $wires_before] kept as routed"

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/$::env(REPAIR_OUTPUT)_drc.rpt
set route_log $::env(LOG_DIR)/5_5_reroute_drt_$attempt.log

# A kept net beside a violation is taken up again, and the router can then stop
# on one of its pins (DRT-1231, a pin without access point, on scan inputs of
# untouched flops in the engine). Those nets lose their wires too, and the
# next attempt starts from the same database without them.
set route [list detailed_route -output_drc $drc_report -output_maze $results/reroute_maze.log -verbose 1 {*}$route_args]
if {[catch {tee -file $route_log $route} error]} {
  set pins {}
  if {$error eq "DRT-1231"} {
    set log [open $route_log]
    set found [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    set pins [lsort -unique [lmap {line pin} $found {set pin}]]
  }
  if {$error ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
    error "reroute: detailed route stopped ($error)"
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "reroute: pin $pin not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      puts "reroute: $pin has no access point on net [$net getName], which has no wires"
      continue
    }
    odb::dbWire_destroy [$net getWire]
    puts "reroute: $pin has no access point, net [$net getName] loses its wires"
  }
  write_db $results/5_5_reroute_next.odb
  error "reroute: attempt $attempt stopped at DRT-1231"
}

# The rerouted nets can break antenna rules again.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $drc_report -output_maze $results/reroute_maze.log -verbose 1 {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(REPAIR_OUTPUT)_antennas.log
if {![design_is_routed]} {
  error "reroute: the design has unrouted nets"
}
set drc_count 0
if {[file exists $drc_report]} {
  set drc_file [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^violation type} [read $drc_file]]]
  close $drc_file
}

# Nets that kept their wires but were routed again near a violation
set retouched 0
dict for {name signature} $wires_before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
    incr retouched
  }
}
puts "reroute: $retouched kept nets routed again"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written before extraction, which rewrites the wires it reads.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/reroute.spef
read_parasitics $results/reroute.spef
set after [timing_figures]

# REPORT
# Figures of the routed database, after the repair on its parasitics, and after the route
set lines [list [format "%-22s %12s %12s %12s" figure routed repaired rerouted]]
foreach key {setup_wns setup_tns hold_wns hold_tns} {
  lappend lines [format "%-22s %12.1f %12.1f %12.1f" "$key (ps)" \
    [dict get $repair_before $key] [dict get $repair_after $key] [dict get $after $key]]
}
foreach key {slew capacitance} {
  lappend lines [format "%-22s %12d %12d %12d" "$key violations" \
    [dict get $repair_before $key] [dict get $repair_after $key] [dict get $after $key]]
}
lappend lines [format "%-22s %12s %12s %12d" "routing violations" - - $drc_count]
lappend lines ""
dict set repair_changes routed_nets $unrouted
dict set repair_changes kept_nets_routed_again $retouched
set changed [expr {[dict get $repair_changes added] + [dict get $repair_changes resized] + [dict get $repair_changes removed]}]
foreach key {instances added resized removed constant_drivers port_buffers clock_resized drivers_resized changed_nets \
    dropped_nets routed_nets kept_wires kept_nets_routed_again} {
  lappend lines [format "%-22s %d" [string map {_ " "} $key] [dict get $repair_changes $key]]
}
lappend lines [format "%-22s %d of %d allowed (%.2f%%)" changed $changed [dict get $repair_changes allowed] \
  [expr {100.0 * $changed / [dict get $repair_changes instances]}]]
set report [open $::env(REPORTS_DIR)/$::env(REPAIR_OUTPUT).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
