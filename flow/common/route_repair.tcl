source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] route_snapshot.tcl]

# PARASITICS OF THE ROUTED DATABASE
# The extractor orders the wire of every net from its driver and writes it
# back with fewer shapes. The router could then keep none of them (DRT-0206 on
# 8,420 nets of the engine), so the routed database is extracted in a session
# of its own and this one keeps its wires as routed.
if {[env_var_equals REPAIR_EXTRACT_ONLY 1]} {
  load_design $::env(REPAIR_INPUT).odb $::env(REPAIR_INPUT).sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/repair_routed.spef
  exit
}
set ::env(REPAIR_EXTRACT_ONLY) 1
exec {*}$::env(OPENROAD_CMD) -no_splash [info script] >@ stdout 2>@ stderr
unset ::env(REPAIR_EXTRACT_ONLY)

# ROUTED DATABASE
load_design $::env(REPAIR_INPUT).odb $::env(REPAIR_INPUT).sdc
set block [ord::get_db_block]
set wires_before [wire_snapshot $block]

# CONSTRAINTS
# The level's SDC is read again, because its port budgets count from the mean
# arrival of the routed tree. The SPEF is then read once more, since a load set
# after it is timed wrongly until it is read again.
read_parasitics $results/repair_routed.spef
set ::clock_tree_built 1
source $::env(REPAIR_SDC)

# Stepping B raises the hold uncertainty and lowers the transition limit on
# every path. The clock paths keep the lower of their own 80 ps and that limit.
# The base round keeps the SDC's rules.
if {[env_var_exists_and_non_empty ECO_HOLD_UNCERTAINTY]} {
  set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  set_max_transition [clock_slew_limit] -clock_path [all_clocks]
}
read_parasitics $results/repair_routed.spef

puts "repair: timing on the routed database"
report_worst_slack -max
report_worst_slack -min
set before [timing_figures]
remove_fillers
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
set clock_cells_before [clock_cells $nets_before]
set instances [dict size $cells_before]
set die_before [die_box $block]
set ports_before [llength [$block getBTerms]]

# REPAIR
# Buffers are never removed, so that every change is an added or a resized
# cell. Stepping B swaps no pins either. The clock tree is left to the
# resizer's own rule, which sizes no clock buffer and inserts none on a clock net.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# Synthesis kept module boundaries, so a constant at a module's input is
# inverted inside and fans out to the logic that it disables. The resizer does
# not size drivers of constant nets, and a one-unit inverter then passes 275 ps
# at SS to 32 loads. Each such driver of more than eight loads gets six units.
set constant_drivers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> function vt]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] <= 9} {
    continue
  }
  set tied 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set size [expr {$function eq "INV" ? "INVx6" : "BUFx6f"}]
  if {$master eq "${size}_ASAP7_75t_$vt"} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
  incr constant_drivers
}
puts "repair: $constant_drivers drivers of constant nets resized"

# Every input port but the clocks drives buffers only. The setup repair of the
# flow may have taken a port's buffer out again. The buffer's output net is
# timed on no wire here, so it is a strong one. A BUFx2 on the engine's scan_in
# wire (12.7 fF) passed 85 ps once routed, and took the engine's worst setup
# from +8.2 to -17.4 ps.
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set port_buffers 0
foreach port [get_ports -quiet * -filter "direction==input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach iterm $loads {
    if {![regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  # A database repaired before keeps its own port buffers.
  set index $port_buffers
  while {[$block findInst port_buffer_$index] ne "NULL"} {
    incr index
  }
  set name port_buffer_$index
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set buffered_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "repair: buffer $name after port [get_full_name $port]"
}
puts "repair: $port_buffers input ports buffered"

# Clock buffers keep their place and connections, but a driver whose net
# passes more than the clock limit is sized up, one size a round.
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_resized 0
for {set round 0} {$round < 3} {incr round} {
  set resized_this_round 0
  foreach name [clock_cells $nets_before] {
    set inst [$block findInst $name]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set index [lsearch -exact $clock_sizes $size]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      continue
    }
    set worst 0.0
    set net [get_nets -of_objects [get_pins $name/Y]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= [clock_slew_limit]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
    incr resized_this_round
  }
  incr clock_resized $resized_this_round
  if {!$resized_this_round} {
    break
  }
}
puts "repair: $clock_resized clock buffer sizes changed"

# DRIVERS OF SLOW NETS
# The resizer times a buffer that it adds on no wire at all, so a BUFx2 on a
# long wire passed the limit once routed, and a port net of the transform lost
# 20 ps of setup that way in stepping B. A driver whose loads pass the limit,
# less the slew margin, is therefore sized up first, one drive a round. That
# keeps the net and its extracted wire, and repair_design buffers what is left.
set signal_limit 120.0
if {[env_var_exists_and_non_empty ECO_MAX_TRANSITION]} {
  set signal_limit $::env(ECO_MAX_TRANSITION)
}
# The round reads extracted wires, so it keeps 10% for the route of its changed
# nets rather than the top's 30% for placement estimates. With 30% stepping B's
# first ECO of the slice sized up 579 drivers and added BUFx2 wire buffers, and
# missed setup by 8.9 ps. repair_design below takes the same margin.
set slew_margin 10.0
set ::env(SLEW_MARGIN) $slew_margin
set drive_target [expr {$signal_limit * (1.0 - $slew_margin / 100.0)}]
set dont_use_patterns {}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set dont_use_patterns $::env(DONT_USE_CELLS)
}
set drives {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast vt]} {
      continue
    }
    # The scan flops are kept from synthesis and repair, but a stronger one may replace one.
    set used 1
    foreach pattern $dont_use_patterns {
      if {[string match $pattern $name] && $family ne "SDFH"} {
        set used 0
      }
    }
    if {$used} {
      dict lappend drives $family/$vt [list [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}] $name]
    }
  }
}
proc stronger_master {master} {
  global drives
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive fast vt]
      || ![dict exists $drives $family/$vt]} {
    return ""
  }
  set own [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
  set pins [lsort [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {$mterm getName}]]
  foreach candidate [lsort -real -index 0 [dict get $drives $family/$vt]] {
    set other [[ord::get_db] findMaster [lindex $candidate 1]]
    if {[lindex $candidate 0] > $own && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
      return [lindex $candidate 1]
    }
  }
  return ""
}
set clock_set {}
foreach name $clock_cells_before {
  dict set clock_set $name 1
}
set drivers_resized 0
for {set round 0} {$round < 3} {incr round} {
  set resized_this_round 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $clock_set [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set worst 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      # An output port counts as a load, since the slice's prdata[18] passed
      # 120.45 ps through an unbuffered wire under an engine. A port's slew_max
      # is its falling slew only, so both edges are read.
      foreach bterm [$net getBTerms] {
        set port [get_ports [$bterm getName]]
        set worst [expr {max($worst, [get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
      }
      if {$worst <= $drive_target} {
        continue
      }
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        incr resized_this_round
      }
      break
    }
  }
  incr drivers_resized $resized_this_round
  if {!$resized_this_round} {
    break
  }
}
puts "repair: $drivers_resized drivers of nets over [format %.0f $drive_target] ps sized up"

repair_design_helper
set change_limit $::env(ECO_CHANGE_LIMIT)
# The repair times a net it creates on no wire at all, so the transform's clones
# and rebuffered nets lost 49 ps once routed (run record Route integrity in the
# repair round). Setup is mended by sizing and pin swaps only, which keep every
# net and its extracted wire. Hold buffers still come in.
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS) -skip_gate_cloning -skip_buffering \
  -max_buffer_percent [expr {100.0 * $change_limit}]
set repaired [timing_figures]

# CHANGE COUNT
set changes [count_changes $block $cells_before]
set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] + [dict get $changes removed]}]
set allowed [expr {int($change_limit * $instances)}]
puts "repair: $instances instances, [llength [dict get $changes added]] added,\
  [llength [dict get $changes resized]] resized, [dict get $changes removed] removed, $changed of $allowed allowed"
if {$changed > $allowed} {
  error [format "repair: %d changed instances, more than %d (%.1f%% of %d)" $changed $allowed [expr {100.0 * $change_limit}] $instances]
}

# PLACEMENT
# Only new and resized cells may move. Every other cell is locked around the
# legalization and gets its own status back after it.
set movable {}
foreach name [concat [dict get $changes added] [dict get $changes resized]] {
  dict set movable $name 1
}
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# FROZEN PARTS
# The outline, the ports, the arrays and the clock tree's connections must be as
# they were. Clock cells may have been resized but never added or removed.
set nets_after [net_snapshot $block]
if {[clock_cells $nets_after] ne $clock_cells_before} {
  error "repair: the cells of the clock tree changed"
}
dict for {name net} $nets_before {
  if {[lindex $net 0] eq "CLOCK" && (![dict exists $nets_after $name] || [dict get $nets_after $name] ne $net)} {
    error "repair: clock net $name changed its connections"
  }
}
if {[die_box $block] ne $die_before || [llength [$block getBTerms]] != $ports_before} {
  error "repair: the outline or the ports changed"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lrange [dict get $cells_before [$inst getName]] 1 end] ne
      [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "repair: array [$inst getName] moved"
  }
}

# GLOBAL ROUTE
# Every net that lost or gained a pin, or touches a new, resized or moved cell,
# loses its wires and gets a new guide.
set reroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
dict for {name net} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $net} {
    dict set reroute $name 1
  }
}
set wires 0
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "repair: [dict size $reroute] nets to route again, $wires wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
global_connect

# Every other net must keep its routed wires. The global router also removes
# the wires of each net that it marked dirty, and those nets are routed too.
set kept 0
set removed 0
set dropped 0
set rewritten 0
dict for {name signature} $wires_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    incr removed
    if {![dict exists $reroute $name]} {
      incr dropped
    }
  } elseif {[wire_signature [$net getWire]] eq $signature} {
    incr kept
  } else {
    incr rewritten
  }
}
puts "repair: $kept wires kept, $removed removed ($dropped by the global router), $rewritten rewritten"
if {$rewritten} {
  error "repair: $rewritten wires of untouched nets were rewritten"
}

# RESULTS
# The routed snapshot and the change lists go to the routing session and the report.
write_db $results/$::env(REPAIR_OUTPUT).odb
write_sdc -no_timestamp $results/$::env(REPAIR_OUTPUT).sdc
set record [open $results/$::env(REPAIR_OUTPUT).tcl w]
puts $record [list set repair_before $before]
puts $record [list set repair_after $repaired]
puts $record [list set repair_changes [dict create \
  instances $instances added [llength [dict get $changes added]] \
  resized [llength [dict get $changes resized]] removed [dict get $changes removed] \
  allowed $allowed changed_nets [dict size $reroute] dropped_nets $dropped kept_wires $kept \
  constant_drivers $constant_drivers port_buffers $port_buffers clock_resized $clock_resized \
  drivers_resized $drivers_resized]]
puts $record [list set repair_added [dict get $changes added]]
puts $record [list set repair_resized [dict get $changes resized]]
close $record
