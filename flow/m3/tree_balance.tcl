# Derivative-only clock-tree balance, sourced by flow/m3/cts_post_balanced.tcl.
# Release 1.0 does not read this file.
#
# A tree whose branches reach the same depth can still end at different
# times: a branch with long legs, or with far leaves, reaches its registers
# later. m3_balance::run walks each tree below the nets it is given from its
# leaves up. At every tree net, a branch whose latest sink (register or array
# clock pin) comes more than the tolerance before the net's latest gets delay
# buffers in front of its first buffer, of that buffer's master and beside
# it, so that the branches end together. Arrivals are read from the timer
# with parasitics from placement, and the walk is made again on the padded
# tree; once a walk adds nothing, each leaf buffer is held against its whole
# tree's latest sink instead, up to the passes given in all. A pad is never
# put where it would end its branch more than the tolerance late, since a
# branch made late raises the target of every other.

namespace eval m3_balance {
  variable tolerance 8.0   ;# ps
  variable step 30.0       ;# ps, first guess of one pad; measured after each pass
  variable passes 6
  variable count 0
  variable tag m3pad
  # Master of the pads; empty for the master of the buffer that a pad feeds.
  variable master {}
  # Buffers that start trees of their own are balanced as sinks of this
  # one: names that match a pattern of this list.
  variable stops {}
}

proc m3_balance::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc m3_balance::input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A tree buffer: a buffer that drives a net. The tree builder's dummy loads drive none.
proc m3_balance::is_buffer {inst} {
  set out [output $inst]
  return [expr {[string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"}]
}

proc m3_balance::is_dummy {inst} {
  set out [output $inst]
  return [expr {![[$inst getMaster] isBlock] && ($out eq "NULL" || [$out getNet] eq "NULL")}]
}

proc m3_balance::is_stop {inst} {
  foreach pattern $::m3_balance::stops {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc m3_balance::is_branch {inst} {
  return [expr {[is_buffer $inst] && ![is_stop $inst]}]
}

proc m3_balance::loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_dummy [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc m3_balance::arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) >= 1e20} {
    error "m3_balance: [get_full_name $pin] has no arrival ($value)"
  }
  return $value
}

proc m3_balance::sinks {net} {
  set sinks {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_branch $inst]} {
      lappend sinks {*}[sinks [[output $inst] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc m3_balance::spread {net} {
  set arrivals [lmap sink [sinks $net] {arrival $sink}]
  if {![llength $arrivals]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc m3_balance::latest {net} {
  return [lindex [spread $net] 1]
}

proc m3_balance::pad_count {delay} {
  variable step
  variable tolerance
  set n [expr {int(round($delay / $step))}]
  if {$n > 0 && $n * $step - $delay > $tolerance} {
    incr n -1
  }
  return $n
}

# Pads in front of one load, beside it, of the master of the load's buffer
proc m3_balance::pad {iterm n} {
  variable count
  variable tag
  set block [ord::get_db_block]
  set master [[$iterm getInst] getMaster]
  if {$::m3_balance::master ne ""} {
    set master [[ord::get_db] findMaster $::m3_balance::master]
    if {$master eq "NULL"} {
      error "m3_balance: no master $::m3_balance::master"
    }
  }
  set input_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $iterm disconnect
  for {set i 0} {$i < $n} {incr i} {
    set name ${tag}_$count
    incr count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [input $inst] connect $input_net
    [output $inst] connect $net
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
    set input_net $net
  }
  $iterm connect $input_net
}

# The walk at each net, from the leaves up; returns the latest sink below net.
proc m3_balance::at_nets {net} {
  set branches {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_branch $inst]} {
      set latest [at_nets [[output $inst] getNet]]
      if {$latest ne ""} {
        lappend branches [list $iterm $latest 1]
      }
    } else {
      lappend branches [list $iterm [arrival $iterm] 0]
    }
  }
  if {![llength $branches]} {
    return {}
  }
  set target [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
  foreach branch $branches {
    lassign $branch iterm latest buffer
    if {$buffer && $target - $latest > $::m3_balance::tolerance} {
      set n [pad_count [expr {$target - $latest}]]
      if {$n > 0} {
        pad $iterm $n
      }
    }
  }
  return $target
}

# Leaf buffers below net, each with its latest sink: branch buffers that drive no branch
proc m3_balance::leaves {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_branch $inst]} {
      continue
    }
    set out_net [[output $inst] getNet]
    set below [leaves $out_net]
    if {[llength $below]} {
      lappend found {*}$below
    } else {
      set latest [latest $out_net]
      if {$latest ne ""} {
        lappend found [list $iterm $latest]
      }
    }
  }
  return $found
}

proc m3_balance::at_leaves {net} {
  set found [leaves $net]
  if {![llength $found]} {
    return
  }
  set target [tcl::mathfunc::max {*}[lmap leaf $found {lindex $leaf 1}]]
  foreach leaf $found {
    lassign $leaf iterm latest
    if {$target - $latest > $::m3_balance::tolerance} {
      set n [pad_count [expr {$target - $latest}]]
      if {$n > 0} {
        pad $iterm $n
      }
    }
  }
}

# Balances the trees below the given nets; prefix names the log lines.
proc m3_balance::run {roots prefix} {
  variable count
  variable step
  variable passes
  variable tag
  set phase net
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before $count
    foreach root $roots {
      lassign [spread $root] low high
      puts [format "%s: balance pass %d at each %s, %s from %.1f to %.1f ps, spread %.1f ps" \
        $prefix $pass $phase [$root getName] $low $high [expr {$high - $low}]]
      if {$phase eq "net"} {
        at_nets $root
      } else {
        at_leaves $root
      }
    }
    set added [expr {$count - $before}]
    puts "$prefix: balance pass $pass added $added delay buffers"
    if {!$added} {
      if {$phase eq "leaf"} {
        break
      }
      set phase leaf
      continue
    }
    detailed_placement
    estimate_parasitics -placement
    # The step is measured on the pads in place.
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ${tag}_* [$inst getName]]} {
        lappend delays [expr {[arrival [output $inst]] - [arrival [input $inst]]}]
      }
    }
    set step [expr {max(10.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
    puts [format "%s: a delay buffer measures %.1f ps" $prefix $step]
  }
  foreach root $roots {
    lassign [spread $root] low high
    puts [format "%s: balanced %s from %.1f to %.1f ps, spread %.1f ps" \
      $prefix [$root getName] $low $high [expr {$high - $low}]]
  }
  puts "$prefix: $count delay buffers in all"
}
