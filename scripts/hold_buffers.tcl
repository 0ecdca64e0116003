# INPUTS
# LEVEL names the level. DATABASE defaults to its final database and
# HOLD_LIMIT to the specification's 10% of cell area.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

set level [setting LEVEL ""]
if {$level eq ""} {
  give_up "LEVEL is not set"
}
set limit [setting HOLD_LIMIT 10.0]
set file [setting DATABASE build/$level/results/asap7/$level/base/6_final.odb]
if {![file readable $file]} {
  give_up "cannot read $file"
}
set db [odb::dbDatabase_create]
odb::read_db $db $file
set block [[$db getChip] getBlock]
if {[$block getName] ne $level} {
  give_up "$file holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED NETLIST
# A buffer that the synthesized netlist lacks was inserted by the flow. Stepping
# B's ECO variant has no netlist of its own, so its base's is read.
set default_synth [file join [file dirname $file] 1_synth.odb]
if {[file tail [file dirname $file]] eq "eco"} {
  set default_synth [file join [file dirname [file dirname $file]] base 1_synth.odb]
}
set synth_file [setting SYNTH_DATABASE $default_synth]
if {![file readable $synth_file]} {
  give_up "cannot read the synthesized netlist $synth_file"
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]
if {[$synth_block getName] ne $level} {
  give_up "$synth_file holds [$synth_block getName], not $level"
}
set synthesized [dict create]
foreach inst [$synth_block getInsts] {
  dict set synthesized [$inst getName] 1
}
if {[dict size $synthesized] == 0} {
  give_up "$synth_file has no instances"
}

# INSERTED BUFFERS
# Every pass of the flow that inserts buffers names them, also inside the
# hierarchy. The hold repairs are the resizer's (hold<N>) and the port hold pass
# (port_hold_<N>). A buffer that no pass below names fails the check, so that a
# new pass is classified before its buffers can be missed.
set insertion_classes {
  hold        {^hold[0-9]+$}              "resizer hold repair"
  hold        {^port_hold_[0-9]+$}        "port hold pass"
  other       {^clkbuf_}                  "clock tree"
  other       {^clkload[0-9]+$}           "clock tree load"
  other       {^array_clkbuf_[0-9]+$}     "array clock buffer"
  other       {^m3pad_[0-9]+$}            "clock tree balance"
  other       {^rebuffer[0-9]+$}          "resizer setup rebuffering"
  other       {^split[0-9]+$}             "resizer load split"
  other       {^wire[0-9]+$}              "resizer long wire"
  other       {^max_length[0-9]+$}        "resizer long wire"
  other       {^load_slew[0-9]+$}         "resizer slew repair"
  other       {^max_cap[0-9]+$}           "resizer capacitance repair"
  other       {^place[0-9]+$}             "placement repair"
  other       {^fanout[0-9]+$}            "resizer fanout repair"
  other       {^input[0-9]+$}             "input port buffer"
  other       {^output[0-9]+$}            "output port buffer"
  other       {^port_buffer_[0-9]+$}      "repair round port buffer"
  other       {^scan_out_buffer_[0-9]+$}  "scan chain end"
}
proc insertion_class {name} {
  set leaf [lindex [split $name /] end]
  foreach {class pattern origin} $::insertion_classes {
    if {[regexp $pattern $leaf]} {
      return [list $class $origin]
    }
  }
  return {}
}

# CELLS AND HOLD BUFFERS
# Cell area leaves out taps, fill, decaps, arrays and partitions.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set tree_buffers 0
set at_arrays 0
set masters [dict create]
set origins [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {(^|/)clkbuf_} $name]} {
    incr tree_buffers
  }
  if {[dict exists $synthesized $name]} {
    continue
  }
  set found [insertion_class $name]
  if {$found eq ""} {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend unknown $name
    }
    continue
  }
  lassign $found class origin
  dict incr origins "$class: $origin"
  if {$class ne "hold"} {
    continue
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]

  # Buffers at array and partition inputs
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
        incr at_arrays
        break
      }
    }
  }
}

set listing [lmap origin [lsort [dict keys $origins]] { format "%s %d" $origin [dict get $origins $origin] }]
puts "inserted buffers by pass: [expr {[llength $listing] ? [join $listing {, }] : {none}}]"
if {[llength $unknown]} {
  puts "names without a known pass: [lsort -unique [lmap n $unknown {regsub {[0-9_]+$} [lindex [split $n /] end] {}}]]"
  give_up "[llength $unknown] buffers inserted after synthesis are named by no known pass, so their kind is\
    unknown: [join [lrange $unknown 0 9] {, }][expr {[llength $unknown] > 10 ? ", ..." : ""}]"
}

# A database without a clock tree has not been through hold repair, so it
# cannot show whether the hold buffers fit.
if {$tree_buffers == 0} {
  give_up "$file has no clock tree buffers (clkbuf_*), so hold repair has not run on it"
}
if {$cell_area <= 0} {
  give_up "$file has no cells"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $limit}]
set listing [lmap master [lsort [dict keys $masters]] { format "%s %d" $master [dict get $masters $master] }]
puts "hold buffers by master: [expr {[llength $listing] ? [join $listing {, }] : {none}}]"
puts "$at_arrays of $hold_count hold buffers drive an array or partition input"
puts [format "%s hold_buffers %s: %.2f%% (%d buffers, %.1f of %.1f um2 of cell area), limit under %g%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $level $share $hold_count $hold_area $cell_area $limit]
exit [expr {!$ok}]
