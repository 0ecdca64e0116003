source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] route_snapshot.tcl]

# ROUTED AND EXTRACTED DATABASE
load_design 6_1_fill.odb 6_1_fill.sdc
read_parasitics $results/reroute.spef
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD VOLTAGE SWAPS
# The route of the changed nets moves setup by a few ps either way. The last
# misses are mended by cells of lower threshold, which share the footprint and
# pins of the cell they replace, so the wires stay as they are. Each pass swaps
# the cells of the 200 worst endpoints' paths to the next flavour (R to L, L to
# SL), since the scan enable's endpoints alone took the first 50 in the slice.
set next_flavour {R L L SL}
set swapped {}
set before [worst_slack -max]

# TRANSITION AFTER THE ROUTE
# A driver whose net passes its transition limit once routed gets the next
# flavour too, which is stronger and keeps the footprint. Clock cells keep theirs.
set clock_set {}
foreach name [clock_cells [net_snapshot $block]] {
  dict set clock_set $name 1
}
set signal_limit 120.0
if {[env_var_exists_and_non_empty ECO_MAX_TRANSITION]} {
  set signal_limit $::env(ECO_MAX_TRANSITION)
}
for {set pass 1} {$pass <= 2 && [sta::max_slew_violation_count] > 0} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $clock_set [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set over 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          if {[get_property $pin slew_max] > $signal_limit} {
            set over 1
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set port [get_ports [$bterm getName]]
        if {max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) > $signal_limit} {
          set over 1
        }
      }
      set faster [$db findMaster $stem[dict get $next_flavour $flavour]]
      if {$over && $faster ne "NULL" && [$faster getWidth] == [[$inst getMaster] getWidth]} {
        $inst swapMaster $faster
        dict set swapped [$inst getName] $master
        incr changed
      }
    }
  }
  puts "vt_swap: transition pass $pass, $changed drivers swapped, [sta::max_slew_violation_count] pins over"
}
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        continue
      }
      set faster [$db findMaster $stem[dict get $next_flavour $flavour]]
      if {$faster eq "NULL" || [[$inst getMaster] getWidth] != [$faster getWidth]} {
        continue
      }
      $inst swapMaster $faster
      dict set swapped [$inst getName] $master
      incr changed
    }
  }
  puts "vt_swap: pass $pass, $changed cells swapped, worst setup [format %.2f [worst_slack -max]] ps"
  if {!$changed} {
    break
  }
}

# SLVT RECOVERY
# The tree's and the repairs' swaps can take the SLVT share past the 28% that the
# specification allows. SLVT cells with the most setup slack then go back to LVT
# of the same footprint, in batches, until the share is half a point under the
# limit. A batch that takes setup under its starting figure (or under zero) is
# undone, and the recovery stops there. Clock cells keep their flavour.
set slvt_target 27.5
set recovery_slack 80.0
proc slvt_count {block} {
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

lassign [slvt_count $block] cells slvt_cells
set share_before [expr {100.0 * [llength $slvt_cells] / $cells}]
set excess [expr {[llength $slvt_cells] - int(floor($slvt_target * $cells / 100.0))}]
set clock_set {}
foreach name [clock_cells [net_snapshot $block]] {
  dict set clock_set $name 1
}
set candidates {}
if {$excess > 0} {
  foreach inst $slvt_cells {
    if {[dict exists $clock_set [$inst getName]] || [dict exists $swapped [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set slower [$db findMaster [string range $master 0 end-2]L]
    if {$slower eq "NULL" || [$slower getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set slack INF
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$slack ne "INF" && $slack >= $recovery_slack} {
      lappend candidates [list $slack $inst $master $slower]
    }
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set floor [expr {min([worst_slack -max], 0.0)}]
set recovered 0
set batch_size 100
for {set start 0} {$excess > 0 && $start < [llength $candidates]} {incr start $batch_size} {
  set batch [lrange $candidates $start [expr {$start + min($batch_size, $excess) - 1}]]
  foreach candidate $batch {
    [lindex $candidate 1] swapMaster [lindex $candidate 3]
  }
  if {[worst_slack -max] < $floor} {
    foreach candidate $batch {
      [lindex $candidate 1] swapMaster [$db findMaster [lindex $candidate 2]]
    }
    puts "vt_swap: a batch of [llength $batch] LVT cells took setup to under [format %.2f $floor] ps and was undone"
    break
  }
  incr recovered [llength $batch]
  incr excess -[llength $batch]
}
lassign [slvt_count $block] cells slvt_cells
set share_after [expr {100.0 * [llength $slvt_cells] / $cells}]
puts [format "vt_swap: SLVT share %.2f%% -> %.2f%% (target %.1f%%), %d cells back to LVT, %d candidates with %.0f ps of slack" \
  $share_before $share_after $slvt_target $recovered [llength $candidates] $recovery_slack]

# Only the flavour changed, so the routed wires still meet every pin.
write_db $results/6_1_fill.odb
set report [open $::env(REPORTS_DIR)/5_6_vt_swap.rpt w]
puts $report [format "setup before %.2f ps, after %.2f ps, %d cells swapped" $before [worst_slack -max] [dict size $swapped]]
puts $report [format "SLVT share %.2f%% before recovery, %.2f%% after, %d cells back to LVT" $share_before $share_after $recovered]
dict for {name master} $swapped {
  puts $report "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $report
# The transition misses left here decide whether the round runs once more (flow/partitions.mk).
set misses [open $results/5_6_transition_misses w]
puts $misses [sta::max_slew_violation_count]
close $misses
puts "vt_swap: [sta::max_slew_violation_count] pins over their transition limit"
puts [format "vt_swap: setup %.2f -> %.2f ps, %d cells swapped" $before [worst_slack -max] [dict size $swapped]]
report_worst_slack -max
report_worst_slack -min
