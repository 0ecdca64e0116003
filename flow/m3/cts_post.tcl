# Derivative-only tree hook: release 1.0's hook (flow/common/cts_post.tcl) with
# three changes that the derivative's first routed trial asked for (run record
# "Derivative at M = 3: first routed trial of the partitions"). Release 1.0 does
# not read this file.

set m3_block [ord::get_db_block]

proc m3_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CONSTANT NETS
# Stage 1's unity twiddle and the twiddle tables hold constant inputs. Each
# constant came out of placement as one TIELOx1 with up to 55 loads, or as an
# INVx6 of such a net with up to 35, all within about 13 x 4 um; the tie has
# one size only, so the repair could not bring those nets under 90 ps at FF.
# Every buffer or inverter of a constant is taken out, and the constant's loads
# get a tie of their own value in groups of at most m3_tie_group, at the
# group's centre. A net that reaches a port keeps its driver.
set m3_tie_group 6
set m3_tie_count 0
set m3_tie_removed 0
set m3_constants {}
foreach inst [$m3_block getInsts] {
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind flavor]} {
    set net [[$inst findITerm [expr {$kind eq "HI" ? "H" : "L"}]] getNet]
    if {$net ne "NULL"} {
      lappend m3_constants [list $inst $net [expr {$kind eq "HI"}] $flavor]
    }
  }
}
foreach constant $m3_constants {
  lassign $constant tie net value flavor
  # Loads of the constant and of its buffers and inverters, with their value
  set loads {}
  set removed {}
  set work [list [list $net $value]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item work_net work_value
    foreach iterm [$work_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(INV|BUF)} $master -> kind] && [$load findITerm Y] ne "NULL"} {
        set out_net [[$load findITerm Y] getNet]
        if {$out_net ne "NULL" && ![llength [$out_net getBTerms]] && ![$load isDoNotTouch]} {
          lappend work [list $out_net [expr {$kind eq "INV" ? !$work_value : $work_value}]]
          lappend removed $load
          continue
        }
      }
      lappend loads [list $iterm $work_value]
    }
  }
  if {[llength $loads] <= $m3_tie_group && ![llength $removed]} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  # Groups of loads of one value, in order of position
  foreach group_value {0 1} {
    set positioned {}
    foreach load $loads {
      lassign $load iterm load_value
      if {$load_value != $group_value} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend positioned [list $x $y $iterm]
    }
    set positioned [lsort -integer -index 0 [lsort -integer -index 1 $positioned]]
    set master [[ord::get_db] findMaster [expr {$group_value ? "TIEHIx1" : "TIELOx1"}]_ASAP7_75t_$flavor]
    set pin_name [expr {$group_value ? "H" : "L"}]
    for {set first 0} {$first < [llength $positioned]} {incr first $m3_tie_group} {
      set group [lrange $positioned $first [expr {$first + $m3_tie_group - 1}]]
      set name m3_tie_$m3_tie_count
      incr m3_tie_count
      set new_tie [odb::dbInst_create $m3_block $master $name]
      set new_net [odb::dbNet_create $m3_block ${name}_net]
      [$new_tie findITerm $pin_name] connect $new_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $new_net
        incr sum_x $x
        incr sum_y $y
      }
      $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $new_tie setPlacementStatus PLACED
    }
  }
  foreach load $removed {
    set out_net [[$load findITerm Y] getNet]
    odb::dbInst_destroy $load
    odb::dbNet_destroy $out_net
    incr m3_tie_removed
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr m3_tie_removed
}
puts "m3 cts_post: constant nets split, $m3_tie_count ties placed, $m3_tie_removed ties, buffers and inverters removed"

# Release 1.0's tree hook, with its array clock buffers, port budgets and timing repair
source [file join [file dirname [info script]] .. common cts_post.tcl]

# ARRAY CLOCK BUFFERS ON THE NEAREST NET OF THEIR LEVEL
# Release 1.0's hook hangs an array's clock buffers on the input net of the
# leaf that clocks the array's read-address register. At M = 3 the transform's
# core is taller, and two arrays' buffers landed 80 um from the rest of such a
# net, which then reached 139 ps at the buffers; repeaters on that net, added
# after the tree had been balanced, clocked their registers about 25 ps late.
# Each array buffer is now moved to the net of the same tree level (a net that
# drives leaf buffers, from a driver of the same level) that lies nearest to
# it, so that the tree stays balanced and no clock net is stretched. A buffer
# within m3_array_net_reach of its own net stays where release 1.0 put it.
set m3_array_net_reach 10000
# Distance from a point to the box of a net's pins, array buffers left out
proc m3_net_distance {net x y} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {![string match array_clkbuf_* [[$iterm getInst] getName]]} {
      lappend boxes [$iterm getBBox]
    }
  }
  if {![llength $boxes]} {
    return 1e12
  }
  set x_min [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set y_min [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
  set x_max [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
  set y_max [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
  set dx [expr {$x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)}]
  set dy [expr {$y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0)}]
  return [expr {$dx + $dy}]
}
proc m3_level_prefix {inst} {
  if {[regexp {^(clkbuf_\d+_)} [$inst getName] -> prefix]} {
    return $prefix
  }
  return ""
}
set m3_leaf_parents {}
foreach inst [$m3_block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && $net ni $m3_leaf_parents} {
      lappend m3_leaf_parents $net
    }
  }
}
set m3_moved 0
foreach inst [$m3_block getInsts] {
  if {![string match array_clkbuf_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set old_net [$input getNet]
  set prefix [m3_level_prefix [m3_driver $old_net]]
  lassign [$inst getLocation] x y
  set best $old_net
  set best_distance [m3_net_distance $old_net $x $y]
  set old_distance $best_distance
  foreach net [expr {$best_distance > $m3_array_net_reach ? $m3_leaf_parents : {}}] {
    if {$net eq $old_net || [m3_level_prefix [m3_driver $net]] ne $prefix} {
      continue
    }
    set distance [m3_net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq $old_net} {
    puts [format "m3 cts_post: %s stays on %s, %.1f um from its net" \
      [$inst getName] [$old_net getName] [expr {$best_distance / 1000.0}]]
  } else {
    puts [format "m3 cts_post: %s moved from %s (%.1f um away) to %s (%.1f um)" \
      [$inst getName] [$old_net getName] [expr {$old_distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    $input disconnect
    $input connect $best
    incr m3_moved
  }
}
puts "m3 cts_post: $m3_moved array clock buffers moved"

# ARRAY CLOCK BUFFER SIZE
# M3_ARRAY_CLOCK_BUFFER, where a level's settings in flow/m3.mk give it (the
# engine), names the size for the arrays' clock buffers in place of the leaf's
# BUFx24. On the engine's third build the arrays' clock pins were among its
# latest sinks; a BUFx12f in each takes them about 6 ps earlier into the pins'
# 25 fF, with the same input load on its tree net (run record "Derivative at
# M = 3: closure of the partitions and the slice", Engine skew: two trials).
if {[info exists ::env(M3_ARRAY_CLOCK_BUFFER)] && $::env(M3_ARRAY_CLOCK_BUFFER) ne ""} {
  set m3_resized 0
  foreach inst [$m3_block getInsts] {
    if {![string match array_clkbuf_* [$inst getName]]} {
      continue
    }
    set m3_master_name [regsub {^BUFx\d+f?_} [[$inst getMaster] getName] "$::env(M3_ARRAY_CLOCK_BUFFER)_"]
    if {[[ord::get_db] findMaster $m3_master_name] eq "NULL"} {
      error "m3 cts_post: no cell $m3_master_name for [$inst getName]"
    }
    replace_cell [get_cells [$inst getName]] $m3_master_name
    incr m3_resized
  }
  if {$m3_resized == 0} {
    error "m3 cts_post: M3_ARRAY_CLOCK_BUFFER is set but no array clock buffer was found"
  }
  puts "m3 cts_post: $m3_resized array clock buffers sized to $::env(M3_ARRAY_CLOCK_BUFFER)"
}

# LONG CLOCK NETS
# Repeaters put in after the tree's balancing unbalance it (the second attempt
# put one on the root net, ahead of one of its two branches), so long clock
# nets are only listed here. The root net is long by design: clock_root.tcl
# keeps the root buffer beside the clock port.
foreach net [$m3_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk"} {
    continue
  }
  set box [$net getTermBBox]
  set length [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  if {$length > 60} {
    puts [format "m3 cts_post: clock net %s spans %.1f um (half perimeter)" [$net getName] $length]
  }
}

# TIMING REPAIR AGAIN
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
repair_timing_helper

# PORT HOLD
# The engine's first trial left 13 spectrum port registers 4 ps short of hold
# at FF, which the repair round could not move (RSZ-0064). The registers fed
# from input ports get a buffer in front of their D pin, as the slice's hook
# does, until they have m3_port_hold_extra over the flow's hold margin.
set m3_port_hold_extra 10
set m3_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) [expr {$m3_hold_margin + $m3_port_hold_extra}]
source [file join [file dirname [info script]] .. common port_hold.tcl]
set ::env(HOLD_SLACK_MARGIN) $m3_hold_margin

detailed_placement
check_placement -verbose
global_connect
