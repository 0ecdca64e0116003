# Derivative-only tree hook of the slice: release 1.0's hook
# (flow/svr_slice/cts_post.tcl), read and run as it stands, with one step added
# in front of its latency balance. Release 1.0 does not read this file.
#
# SUBTREE BALANCE
# Release 1.0's hook builds the top's register trees by bisection with every
# leaf at the same depth, and gives each level of a tree as many repeaters as
# its longest leg needs. The depth is then equal, but the delay is not: a
# branch whose legs are long reaches its registers later. On the derivative's
# fourth build the top's registers under clk arrived from 449.1 to 556.7 ps at
# SS after routing, a spread of 107.6 ps that alone passed the specification's
# 100 ps of skew across the slice; the latest branch took 36 to 45 ps a stage
# against 24 to 30 ps on the earliest (run record "Derivative at M = 3:
# closure of the partitions and the slice", Slice skew). Here each register
# tree is walked from its leaves up: at every tree net, a branch whose latest
# register comes more than m3_pad_tolerance before the net's latest gets delay
# buffers of the tree's master in front of it, placed beside its first buffer,
# so that the branches end together. The delay is read from the timer with
# parasitics from placement, and the walk is made again, up to
# m3_pad_passes times in all, on the padded tree; once a walk adds nothing,
# each leaf buffer is held against its whole tree's latest register instead. The latency balance that follows
# then aligns the partitions' chains with the balanced trees.

global m3_pad_tolerance m3_pad_step m3_pad_passes m3_pad_count
set m3_pad_tolerance 8.0    ;# ps
set m3_pad_step 30.0        ;# ps, first guess of one delay buffer; measured after the first pass
set m3_pad_passes 6
set m3_pad_count 0

set m3_release_hook [file normalize [file join [file dirname [info script]] .. svr_slice cts_post.tcl]]
set m3_stream [open $m3_release_hook]
set m3_text [read $m3_stream]
close $m3_stream
set m3_marker "\n# LATENCY BALANCE\n"
set m3_at [string first $m3_marker $m3_text]
if {$m3_at < 0 || [string first $m3_marker $m3_text [expr {$m3_at + 1}]] >= 0} {
  error "slice_cts_post: $m3_release_hook does not hold the latency balance's heading exactly once"
}
# The release hook finds flow/common/port_hold.tcl from its own path.
set m3_own_script [info script]
info script $m3_release_hook
eval [string range $m3_text 0 $m3_at]
info script $m3_own_script

# Pads for a branch that is early by delay: the nearest count, less one where
# it would end the branch more than m3_pad_tolerance late, since a branch made
# late raises the target of every other (a walk that rounded alone rose by up
# to half a step a pass).
proc m3_pad_count {delay} {
  set count [expr {int(round($delay / $::m3_pad_step))}]
  if {$count > 0 && $count * $::m3_pad_step - $delay > $::m3_pad_tolerance} {
    incr count -1
  }
  return $count
}

# Delay buffers in front of one load, beside it
proc m3_pad {iterm count} {
  set input_net [$iterm getNet]
  $iterm disconnect
  lassign [pin_xy $iterm] x y
  for {set i 0} {$i < $count} {incr i} {
    set input_net [new_buffer pad $x $y $input_net]
    incr ::m3_pad_count
  }
  $iterm connect $input_net
}

# Walks the tree below net from its leaves up and pads its early branches. The
# latest register arrival below the net is returned; the pads that this pass
# adds bring the early branches up to it, not past it.
proc m3_balance_net {net} {
  set branches {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_dummy $inst]} {
      continue
    }
    if {[is_buffer $inst] && ![is_tree_start $inst]} {
      set latest [m3_balance_net [[output_iterm $inst] getNet]]
      if {$latest eq ""} {
        continue
      }
      lappend branches [list $iterm $latest 1]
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
    if {!$buffer || $target - $latest <= $::m3_pad_tolerance} {
      continue
    }
    set count [m3_pad_count [expr {$target - $latest}]]
    if {$count > 0} {
      m3_pad $iterm $count
    }
  }
  return $target
}

# Leaf buffers below net: tree buffers whose loads are registers only
proc m3_leaves {net} {
  set leaves {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_dummy $inst] || ![is_buffer $inst] || [is_tree_start $inst]} {
      continue
    }
    set below [m3_leaves [[output_iterm $inst] getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      set sinks [tree_sinks [[output_iterm $inst] getNet]]
      if {[llength $sinks]} {
        lappend leaves [list $iterm [tcl::mathfunc::max {*}[lmap sink $sinks {arrival $sink}]]]
      }
    }
  }
  return $leaves
}

# Rounding at each net can leave a leaf up to half a step early at every level,
# so a leaf buffer still early against its tree's latest register gets pads of its own.
proc m3_balance_leaves {net} {
  set leaves [m3_leaves $net]
  if {![llength $leaves]} {
    return
  }
  set target [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  foreach leaf $leaves {
    lassign $leaf iterm latest
    if {$target - $latest > $::m3_pad_tolerance} {
      set count [m3_pad_count [expr {$target - $latest}]]
      if {$count > 0} {
        m3_pad $iterm $count
      }
    }
  }
}

proc m3_tree_spread {net} {
  set arrivals [lmap sink [tree_sinks $net] {arrival $sink}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The register trees: every tree start at the end of a chain
set m3_roots {}
foreach chain $chains {
  set inst [[lindex $chain 1] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend m3_roots [[output_iterm $inst] getNet]
  }
}
# The walk at every net first, until it adds no pads, then the leaves against
# their tree's latest register. One kind of walk a pass, since pads that a
# pass adds are timed only after it.
set m3_phase net
for {set pass 1} {$pass <= $m3_pad_passes} {incr pass} {
  set before $m3_pad_count
  foreach root $m3_roots {
    lassign [m3_tree_spread $root] low high
    puts [format "clock_tree: balance pass %d at each %s, %s from %.1f to %.1f ps, spread %.1f ps" \
      $pass $m3_phase [$root getName] $low $high [expr {$high - $low}]]
    if {$m3_phase eq "net"} {
      m3_balance_net $root
    } else {
      m3_balance_leaves $root
    }
  }
  set added [expr {$m3_pad_count - $before}]
  puts "clock_tree: balance pass $pass added $added delay buffers"
  if {!$added} {
    if {$m3_phase eq "leaf"} {
      break
    }
    set m3_phase leaf
    continue
  }
  detailed_placement
  estimate_parasitics -placement
  # The step is measured on the pads that are in place.
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_tree_pad_* [$inst getName]]} {
      lappend delays [expr {[arrival [output_iterm $inst]] - [arrival [input_iterm $inst]]}]
    }
  }
  set m3_pad_step [expr {max(10.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
  puts [format "clock_tree: a delay buffer measures %.1f ps" $m3_pad_step]
}
foreach root $m3_roots {
  lassign [m3_tree_spread $root] low high
  puts [format "clock_tree: balanced %s from %.1f to %.1f ps, spread %.1f ps, %d delay buffers in all" \
    [$root getName] $low $high [expr {$high - $low}] $m3_pad_count]
}

info script $m3_release_hook
eval [string range $m3_text [expr {$m3_at + 1}] end]
info script $m3_own_script

# Clock arrivals after the hook, with parasitics from placement: the top's
# registers, and each partition's window from its pin and its view's shortest
# and longest tree path.
set m3_low 1e30
set m3_high -1e30
foreach root $m3_roots {
  lassign [m3_tree_spread $root] low high
  set m3_low [expr {min($m3_low, $low)}]
  set m3_high [expr {max($m3_high, $high)}]
}
puts [format "clock_tree: top registers on clk from %.1f to %.1f ps" $m3_low $m3_high]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    set pin [arrival [$inst findITerm clk]]
    puts [format "clock_tree: %s clk pin at %.1f ps, its registers near %.1f ps" \
      [$inst getName] $pin [expr {$pin + [block_latency [[$inst getMaster] getName]]}]]
  }
}
