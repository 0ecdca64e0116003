# Usage, from the project's root: CHECK_PLACED=X.odb openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_FLOORPLAN (default: 2_floorplan.odb beside it) and CHECK_CONFIG
# (default: flow/DESIGN/config.mk) may be given too.

set failures 0

proc report {check ok detail} {
  global failures
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Each database is read into one of its own, so both fit in one session.
proc load_block {file} {
  global dbu
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  return $block
}

proc require_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL setup: $name is not set or not readable"
    exit 1
  }
}

require_file CHECK_PLACED
if {![info exists ::env(CHECK_FLOORPLAN)]} {
  set ::env(CHECK_FLOORPLAN) [file join [file dirname $::env(CHECK_PLACED)] 2_floorplan.odb]
}
require_file CHECK_FLOORPLAN

# TARGETS
# Utilization at floorplan, as cells, taps and arrays over the core.
set utilization_target [dict create svr_bin_engine 50.0 svr_transform 52.0]
set utilization_tolerance 2.0
set halo_x 1.0
set halo_y 0.5
set keepout_width 3.0
set keepout_density 50.0
set chain_count 4
set top_layer M6

# FLOORPLAN
set block [load_block $::env(CHECK_FLOORPLAN)]
set design [$block getName]
if {![dict exists $utilization_target $design]} {
  puts "FAIL setup: $design is not a partition this check knows"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [micron [$box getDX]] * [micron [$box getDY]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target [dict get $utilization_target $design]
if {![info exists ::env(CHECK_CONFIG)]} {
  set ::env(CHECK_CONFIG) flow/$design/config.mk
}
require_file CHECK_CONFIG
report utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
  [format "%.1f%% at floorplan against %.0f%% +- %.0f" $utilization $target $utilization_tolerance]

# PLACED DESIGN
set block [load_block $::env(CHECK_PLACED)]
set die [$block getDieArea]
set die_lx [micron [$die xMin]]
set die_ly [micron [$die yMin]]
set die_ux [micron [$die xMax]]
set die_uy [micron [$die yMax]]
set middle_x [expr {($die_lx + $die_ux) / 2}]
set middle_y [expr {($die_ly + $die_uy) / 2}]

# MACROS
# R0 or MY only, with the pin edge (the left edge in R0) toward the logic.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report macros_present [expr {[llength $macros] > 0}] "[llength $macros] arrays"
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set centre [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2}]
  set facing_in [expr {($orient eq "R0" && $centre > $middle_x) || ($orient eq "MY" && $centre < $middle_x)}]
  report orientation [expr {$orient in {R0 MY} && $facing_in}] "$name is $orient at x = [format %.1f $centre]"
}

# KEEP-OUTS
# No cell in the halo, and a strip at most half dense in front of the pin edge.
foreach inst $macros {
  set box [$inst getBBox]
  set lx [micron [$box xMin]]
  set ly [micron [$box yMin]]
  set ux [micron [$box xMax]]
  set uy [micron [$box yMax]]
  set intruders {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[micron [$cell_box xMax]] > $lx - $halo_x && [micron [$cell_box xMin]] < $ux + $halo_x
        && [micron [$cell_box yMax]] > $ly - $halo_y && [micron [$cell_box yMin]] < $uy + $halo_y} {
      lappend intruders [$cell getName]
    }
  }
  report halo [expr {[llength $intruders] == 0}] "[$inst getName]: [llength $intruders] cells within the halo [lrange $intruders 0 4]"

  if {[$inst getOrient] eq "MY"} {
    set edge_x $ux
    set sign 1
  } else {
    set edge_x $lx
    set sign -1
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    set near [expr {$sign > 0 ? [micron [$blockage_box xMin]] : [micron [$blockage_box xMax]]}]
    set far [expr {$sign > 0 ? [micron [$blockage_box xMax]] : [micron [$blockage_box xMin]]}]
    if {abs($near - $edge_x) < 0.1 && abs($far - $edge_x) >= $keepout_width - 0.01
        && [micron [$blockage_box yMin]] <= $ly + 0.01 && [micron [$blockage_box yMax]] >= $uy - 0.01
        && [$blockage getMaxDensity] <= $keepout_density} {
      set covered 1
    }
  }
  report keepout $covered "[$inst getName]: hold buffer strip of $keepout_width um at $keepout_density% on the pin edge"
}

# PIN SIDES
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set box [$bterm getBBox]
  if {[micron [$box yMin]] <= $die_ly + 0.01} { return south }
  if {[micron [$box yMax]] >= $die_uy - 0.01} { return north }
  if {[micron [$box xMin]] <= $die_lx + 0.01} { return west }
  if {[micron [$box xMax]] >= $die_ux - 0.01} { return east }
  return inside
}

set wrong_side {}
set off_spine {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$design eq "svr_bin_engine"} {
    set expected south
  } elseif {[string match in_* $name]} {
    set expected west
  } else {
    set expected east
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side)"
  }
  if {$design eq "svr_transform" && [string match spec_data* $name]} {
    set box [$bterm getBBox]
    if {abs([micron [$box yCenter]] - $middle_y) > 10.0} {
      lappend off_spine $name
    }
  }
}
report pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
if {$design eq "svr_transform"} {
  report spine_height [expr {[llength $off_spine] == 0}] "[llength $off_spine] spectrum pins more than 10 um from mid-height"
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pin shapes above $top_layer"

set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $top_layer} {
          incr supply_pins
        }
      }
    }
  }
}
report supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $top_layer"

set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
report wire_layers [expr {$high_wires == 0}] "$high_wires wire shapes above $top_layer"

set config [open $::env(CHECK_CONFIG)]
set max_layer ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
report routing_setting [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is '$max_layer'"

# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers and inverters to scan
# flops' SI pins and on to scan_out[i].
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_stops {net} {
  set stops {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    report chain_$chain 0 "no scan_in\[$chain\] port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set result ""
  while {$result eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set result "broken after $length flops: [llength $stops] next stops"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set result [expr {$object eq "scan_out\[$chain\]" ? "ok" : "ends on $object"}]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set result "loops at [$object getName]"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set result "QN of [$object getName] is open"
    }
  }
  report chain_$chain [expr {$result eq "ok"}] "$length flops, $result"
}

set off_chain {}
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    incr flop_count
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain "[$inst getName] ($master_name)"
    }
  }
}
report chains_complete [expr {[llength $off_chain] == 0 && $flop_count > 0}] \
  "[dict size $on_chain] of $flop_count flops on the chains, off: [lrange $off_chain 0 4]"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $design"
  exit 1
}
puts "check_floorplan: every check passed on $design"
exit 0
