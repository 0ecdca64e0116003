# CLOCK TREE ABOVE THE LEAVES
# The builder's H-tree does not fit registers along a thin spine: one branch
# drove ten leaf buffers over 120 um (168 ps after routing), and the root buffer
# beside the pin drove 166 um. Every level above the builder's leaf buffers is
# therefore built again by bisection, from each clock pin and again below the
# register-tree root and the clock gate. Every leaf ends at the same depth, a
# level gets repeaters on each leg once its longest leg passes clock_tree_leg,
# or once a buffer of the level drives more than clock_tree_wire into the legs
# of its children (a BUFx24 driving legs of 71 and 54 um passed 80.9 ps at SS),
# and a buffer stands beside each clock pin. The builder's delay chains are then
# sized again so that the partitions' sinks, at the latency of their views, and
# the top's registers arrive together.
# ORFS sources this hook inside a procedure, and the procedures below share these.
global block dbu clock_tree_fanout clock_tree_extent clock_tree_leg clock_tree_wire clock_tree_regroup \
  clock_tree_master clock_tree_count clock_tree_blocks clock_tree_leaf_extent \
  clock_tree_leaf_reach
set clock_tree_fanout 10         ;# leaves of one bottom buffer
set clock_tree_extent 70         ;# um, half perimeter of a bottom group
set clock_tree_leg 80            ;# um
set clock_tree_wire 100          ;# um, most wire that one tree buffer drives
set clock_tree_regroup 25        ;# um, a register farther from its leaf buffer moves
set clock_tree_leaf_extent 30    ;# um, half perimeter of a leaf buffer's registers
set clock_tree_leaf_reach 10     ;# um, farthest a leaf buffer may stand from their middle
set clock_tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set clock_tree_count 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The builder's dummy loads have no output net.
proc is_dummy {inst} {
  set output [output_iterm $inst]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

# Delay chains, register-tree roots and clock gates start trees of their own.
proc is_tree_start {inst} {
  return [expr {[string match delaybuf* [$inst getName]] || [string match clkbuf_regs_* [$inst getName]]
    || [string match ICG* [[$inst getMaster] getName]]}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# A leaf buffer drives registers. Other buffers below the net are inner ones.
proc collect_tree {net leaves_var inner_var} {
  upvar $leaves_var leaves $inner_var inner
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_dummy $inst]} {
      lappend inner $inst
    } elseif {![is_buffer $inst] || [is_tree_start $inst]} {
      lappend leaves $iterm
    } else {
      set out_net [[output_iterm $inst] getNet]
      set registers 0
      foreach load [net_loads $out_net] {
        set load_inst [$load getInst]
        if {![is_buffer $load_inst] && ![is_dummy $load_inst] && ![[$load_inst getMaster] isBlock]} {
          set registers 1
        }
      }
      if {$registers} {
        lappend leaves $iterm
      } else {
        lappend inner $inst
        collect_tree $out_net leaves inner
      }
    }
  }
}

proc box_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc fits {points} {
  lassign [box_of $points] x0 y0 x1 y1
  return [expr {[llength $points] <= $::clock_tree_fanout
    && ($x1 - $x0) + ($y1 - $y0) <= $::clock_tree_extent * $::dbu}]
}

# Halves at the middle of the longer side
proc split_points {points} {
  lassign [box_of $points] x0 y0 x1 y1
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set middle [expr {$axis ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point $axis] <= $middle} {
      lappend low $point
    } else {
      lappend high $point
    }
  }
  if {![llength $low] || ![llength $high]} {
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
  }
  return [list $low $high]
}

proc needed_depth {points} {
  if {[fits $points]} {
    return 0
  }
  lassign [split_points $points] low high
  return [expr {1 + max([needed_depth $low], [needed_depth $high])}]
}

# A node is {kind x y children}: a bottom buffer drives leaves, a branch two
# nodes, and a chain one node, so that every leaf ends at the same depth.
proc plan_node {points level depth} {
  if {$level == $depth} {
    lassign [box_of $points] x0 y0 x1 y1
    return [list bottom [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $points]
  }
  if {[fits $points]} {
    set child [plan_node $points [expr {$level + 1}] $depth]
    return [list chain [lindex $child 1] [lindex $child 2] [list $child]]
  }
  lassign [split_points $points] low high
  set a [plan_node $low [expr {$level + 1}] $depth]
  set b [plan_node $high [expr {$level + 1}] $depth]
  return [list branch [expr {([lindex $a 1] + [lindex $b 1]) / 2}] \
    [expr {([lindex $a 2] + [lindex $b 2]) / 2}] [list $a $b]]
}

# Chain buffers are spread between their parent and the node they lead to.
proc place_node {node px py} {
  lassign $node kind x y children
  if {$kind eq "chain"} {
    set run 1
    set end [lindex $children 0]
    while {[lindex $end 0] eq "chain"} {
      incr run
      set end [lindex $end 3 0]
    }
    set x [expr {$px + ($x - $px) / ($run + 1)}]
    set y [expr {$py + ($y - $py) / ($run + 1)}]
  }
  if {$kind eq "bottom"} {
    return [list $kind $x $y $children]
  }
  set placed {}
  foreach child $children {
    lappend placed [place_node $child $x $y]
  }
  return [list $kind $x $y $placed]
}

# The longest leg of each level, and the most wire that one buffer drives into
# the legs of its children
proc longest_legs {node level legs_var wires_var} {
  upvar $legs_var legs $wires_var wires
  lassign $node kind x y children
  if {$kind eq "bottom"} {
    return
  }
  set wire 0
  foreach child $children {
    set length [expr {abs([lindex $child 1] - $x) + abs([lindex $child 2] - $y)}]
    set wire [expr {$wire + $length}]
    if {![info exists legs($level)] || $legs($level) < $length} {
      set legs($level) $length
    }
    longest_legs $child [expr {$level + 1}] legs wires
  }
  if {![info exists wires($level)] || $wires($level) < $wire} {
    set wires($level) $wire
  }
}

# A point inside a partition moves out past its nearest edge. A repeater on a
# leg from (px, py) to (cx, cy) moves to the nearest edge that keeps it inside
# the leg's bounding box, so that the leg gets no longer: the nearest edge of
# an engine had put one 28 um off its leg, and its next stage drove 86 um to
# 95.7 ps at SS (run record Second closure pass).
proc free_spot {x y {leg {}}} {
  set margin [expr {1.5 * $::dbu}]
  foreach box $::clock_tree_blocks {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} {
      continue
    }
    set moves [list \
      [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    if {[llength $leg]} {
      # Each move is ranked by the detour that it adds to the leg, then by its length.
      lassign $leg px py cx cy
      set ranked {}
      foreach move $moves {
        lassign $move distance mx my
        set detour [expr {abs($mx - $px) + abs($my - $py) + abs($cx - $mx) + abs($cy - $my)
          - abs($cx - $px) - abs($cy - $py)}]
        lappend ranked [list $detour {*}$move]
      }
      set ranked [lsort -real -index 0 [lsort -real -index 1 $ranked]]
      set moves [list [lrange [lindex $ranked 0] 1 end]]
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc new_buffer {tag x y input_net {leg {}}} {
  lassign [free_spot $x $y $leg] x y
  set name clkbuf_tree_${tag}_$::clock_tree_count
  set net [odb::dbNet_create $::block clknet_tree_${tag}_$::clock_tree_count]
  incr ::clock_tree_count
  set inst [odb::dbInst_create $::block $::clock_tree_master $name]
  $net setSigType CLOCK
  [input_iterm $inst] connect $input_net
  [output_iterm $inst] connect $net
  set box [$inst getBBox]
  $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters along the leg from the parent, then the node's own buffer. The
# net that feeds the node's buffer is returned.
proc build_node {tag node level input_net px py repeats_var} {
  upvar $repeats_var repeats
  lassign $node kind x y children
  set count [expr {[info exists repeats($level)] ? $repeats($level) : 0}]
  for {set i 1} {$i <= $count} {incr i} {
    set input_net [new_buffer $tag [expr {$px + ($x - $px) * $i / ($count + 1)}] \
      [expr {$py + ($y - $py) * $i / ($count + 1)}] $input_net [list $px $py $x $y]]
  }
  set feed $input_net
  set net [new_buffer $tag $x $y $input_net]
  if {$kind eq "bottom"} {
    foreach point $children {
      [lindex $point 2] connect $net
    }
  } else {
    foreach child $children {
      build_node $tag $child [expr {$level + 1}] $net $x $y repeats
    }
  }
  return $feed
}

# Tree starts among the leaves join the net that feeds the root buffer, since
# their own chains and trees carry the rest of their latency.
proc rebuild_tree {root_net tag} {
  set leaves {}
  set inner {}
  collect_tree $root_net leaves inner
  set points {}
  set starts {}
  foreach iterm $leaves {
    if {[is_tree_start [$iterm getInst]]} {
      lappend starts $iterm
    } else {
      lappend points [concat [pin_xy $iterm] [list $iterm]]
    }
  }
  foreach inst $inner {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
  }

  lassign [net_source $root_net] px py
  set input_net $root_net
  if {![llength [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]} {
    set input_net [new_buffer $tag $px $py $root_net]
  }
  if {![llength $points]} {
    foreach iterm $starts {
      $iterm connect $input_net
    }
    return $input_net
  }
  set depth [needed_depth $points]
  set plan [place_node [plan_node $points 0 $depth] $px $py]
  array set legs [list 0 [expr {abs([lindex $plan 1] - $px) + abs([lindex $plan 2] - $py)}]]
  array set wires [list 0 $legs(0)]
  longest_legs $plan 1 legs wires
  array set repeats {}
  foreach level [array names legs] {
    set repeats($level) [expr {max(0, int(ceil(double($legs($level)) / ($::clock_tree_leg * $::dbu))) - 1,
      int(ceil(double($wires($level)) / ($::clock_tree_wire * $::dbu))) - 1)}]
  }
  set feed [build_node $tag $plan 0 $input_net $px $py repeats]
  foreach iterm $starts {
    $iterm connect $feed
  }
  set levels [lsort -integer [array names legs]]
  puts [format "clock_tree: %s, %d leaves and %d tree starts, %d buffers removed, depth %d, longest legs %s um, most wire %s um, repeaters %s" \
    $tag [llength $points] [llength $starts] [llength $inner] $depth \
    [lmap level $levels {format %.0f [expr {$legs($level) / $::dbu}]}] \
    [lmap level $levels {format %.0f [expr {$wires($level) / $::dbu}]}] \
    [lmap level $levels {set repeats($level)}]]
  return $feed
}

# A chain is {buffers end}: delay buffers in series in front of one pin.
proc delay_chain {end} {
  set buffers {}
  while 1 {
    set driver ""
    foreach iterm [[$end getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf* [$driver getName]] && ![string match clkbuf_tree_delay_* [$driver getName]]} {
      break
    }
    set buffers [linsert $buffers 0 $driver]
    set end [input_iterm $driver]
  }
  return $buffers
}

# The chain is made again with count buffers on the line from its driver to its pin.
proc set_chain {chain count} {
  lassign $chain buffers end
  set head $end
  if {[llength $buffers]} {
    set head [input_iterm [lindex $buffers 0]]
  }
  set input_net [$head getNet]
  foreach inst $buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  $end disconnect
  lassign [pin_xy $end] x y
  lassign [net_source $input_net] sx sy
  set made {}
  for {set i 1} {$i <= $count} {incr i} {
    set input_net [new_buffer delay [expr {$sx + ($x - $sx) * $i / ($count + 1)}] \
      [expr {$sy + ($y - $sy) * $i / ($count + 1)}] $input_net]
    lappend made [[lindex [$input_net getITerms] 0] getInst]
  }
  $end connect $input_net
  return [list $made $end]
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_dummy $inst]} {
      continue
    }
    if {[is_buffer $inst]} {
      lappend sinks {*}[tree_sinks [[output_iterm $inst] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean of a partition's minimum and maximum clock tree path in its slow view
proc block_latency {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file extension $file] ne ".lib"} {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} {
      continue
    }
    set total 0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $start]
      if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        error "clock_tree: no $kind for $master in $file"
      }
      set total [expr {$total + $value}]
    }
    return [expr {$total / 2.0}]
  }
  error "clock_tree: no slow view of $master"
}

proc chain_arrival {chain} {
  set end [lindex $chain 1]
  set inst [$end getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[arrival $end] + [block_latency [[$inst getMaster] getName]]}]
  }
  set arrivals [lmap sink [tree_sinks [[output_iterm $inst] getNet]] {arrival $sink}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Registers far from their leaf buffer move to the nearest leaf buffer of the same tree.
# Only the sinks move, and never onto a net that their own cell drives: a clock
# gate's net is a place too, and its loads are tree buffers, one of which was
# once moved onto its own output and left 21 registers unclocked.
proc regroup_sinks {root_net} {
  set places {}
  set sinks {}
  foreach sink [tree_sinks $root_net] {
    dict set sinks $sink 1
    set net [$sink getNet]
    if {[lsearch -exact -index 2 $places $net] < 0} {
      lappend places [concat [net_source $net] [list $net]]
    }
  }
  set moved 0
  foreach place $places {
    lassign $place bx by net
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![dict exists $sinks $iterm] || [is_dummy $inst]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$distance <= $::clock_tree_regroup * $::dbu} {
        continue
      }
      set best ""
      set own_net [expr {[output_iterm $inst] eq "NULL" ? "NULL" : [[output_iterm $inst] getNet]}]
      foreach other $places {
        lassign $other ox oy other_net
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $distance && $other_net ne $own_net} {
          set distance $d
          set best $other_net
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

set clock_tree_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_tree_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# LEAVES
# The builder clustered some of pclk's scattered registers into leaves of up to
# 79 um, and left some leaf buffers 60 um from their registers (clock pins at up
# to 77.9 ps at TT, against sign-off's 60). A leaf whose registers span more than
# clock_tree_leaf_extent is split by bisection, and each part but the first gets
# a buffer of the leaf's own master, fed from the leaf buffer's input, so that
# every part stays at the leaf's depth. A leaf buffer farther than
# clock_tree_leaf_reach from its registers moves to them, with its dummy loads.
proc move_leaf {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  foreach iterm [net_loads [[output_iterm $inst] getNet]] {
    set load [$iterm getInst]
    if {[is_dummy $load]} {
      $load setLocation [expr {int($x)}] [expr {int($y)}]
    }
  }
}

proc leaf_points {net} {
  set points {}
  foreach iterm [net_loads $net] {
    if {![is_dummy [$iterm getInst]]} {
      lappend points [concat [pin_xy $iterm] [list $iterm]]
    }
  }
  return $points
}

proc leaf_parts {points} {
  lassign [box_of $points] x0 y0 x1 y1
  if {[llength $points] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $::clock_tree_leaf_extent * $::dbu} {
    return [list $points]
  }
  lassign [split_points $points] low high
  return [concat [leaf_parts $low] [leaf_parts $high]]
}

proc split_leaves {} {
  set split 0
  set added 0
  set moved 0
  foreach inst [$::block getInsts] {
    if {![is_buffer $inst] || [is_tree_start $inst] || [is_dummy $inst]} {
      continue
    }
    set out_net [[output_iterm $inst] getNet]
    if {[$out_net getSigType] ne "CLOCK"} {
      continue
    }
    set points [leaf_points $out_net]
    if {![llength $points]} {
      continue
    }
    set registers 1
    foreach point $points {
      set load [[lindex $point 2] getInst]
      if {[is_buffer $load] || [[$load getMaster] isBlock]} {
        set registers 0
      }
    }
    if {!$registers} {
      continue
    }
    # A leaf buffer that the builder left away from its registers moves to them.
    set parts [leaf_parts $points]
    if {[llength $parts] < 2} {
      lassign [box_of $points] x0 y0 x1 y1
      lassign [free_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
      set box [$inst getBBox]
      if {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) > $::clock_tree_leaf_reach * $::dbu} {
        move_leaf $inst $x $y
        incr moved
      }
      continue
    }
    incr split
    set input_net [[input_iterm $inst] getNet]
    set master [$inst getMaster]
    foreach part [lrange $parts 1 end] {
      lassign [box_of $part] x0 y0 x1 y1
      lassign [free_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
      set name clkbuf_leaf_split_$::clock_tree_count
      set net [odb::dbNet_create $::block clknet_leaf_split_$::clock_tree_count]
      incr ::clock_tree_count
      set buffer [odb::dbInst_create $::block $master $name]
      $net setSigType CLOCK
      [input_iterm $buffer] connect $input_net
      [output_iterm $buffer] connect $net
      foreach point $part {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $net
      }
      set box [$buffer getBBox]
      $buffer setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    lassign [box_of [lindex $parts 0]] x0 y0 x1 y1
    lassign [free_spot [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
    move_leaf $inst $x $y
  }
  puts "clock_tree: $split leaves wider than $::clock_tree_leaf_extent um split, $added leaf buffers added,\
    $moved leaf buffers moved to their registers"
}

# TREES FROM THE CLOCK PINS
split_leaves
set feeds {}
foreach port {clk pclk} {
  lappend feeds [rebuild_tree [[$block findBTerm $port] getNet] $port]
}

# TREES BELOW THE CHAINS
# A register-tree root buffer moves beside the net that feeds it, so that the
# first leg of its own tree carries the distance.
set chains {}
while {[llength $feeds]} {
  set feeds [lassign $feeds feed]
  lassign [net_source $feed] x y
  foreach iterm [net_loads $feed] {
    set inst [$iterm getInst]
    if {![is_tree_start $inst]} {
      continue
    }
    while {[string match delaybuf* [$inst getName]]} {
      set iterm [lindex [net_loads [[output_iterm $inst] getNet]] 0]
      set inst [$iterm getInst]
    }
    if {[is_buffer $inst]} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
    set root_net [[output_iterm $inst] getNet]
    lappend feeds [rebuild_tree $root_net [string map {. _} [$root_net getName]]]
    puts "clock_tree: [regroup_sinks $root_net] registers of [$root_net getName] moved to a nearer leaf buffer"
    set chain [list [delay_chain $iterm] $iterm]
    lappend chains [set_chain $chain [llength [lindex $chain 0]]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend chains [list [delay_chain $iterm] $iterm]
  }
}
detailed_placement
estimate_parasitics -placement

# LATENCY BALANCE
# Each chain's delay buffers are counted again until the partitions' sinks and
# the top's registers arrive together, at the latest that any of them needs.
for {set pass 1} {$pass <= 4} {incr pass} {
  set bases {}
  foreach chain $chains {
    lassign $chain buffers end
    set step 25.0
    if {[llength $buffers]} {
      set step [expr {([arrival $end] - [arrival [input_iterm [lindex $buffers 0]]]) / [llength $buffers]}]
    }
    set value [chain_arrival $chain]
    lappend bases [list [expr {$value - [llength $buffers] * $step}] $step $value]
  }
  set target [tcl::mathfunc::max {*}[lmap base $bases {lindex $base 0}]]
  set changed 0
  set next {}
  foreach chain $chains base $bases {
    lassign $base low step value
    set count [expr {round(($target - $low) / $step)}]
    puts [format "clock_tree: pass %d, %s at %.1f ps, chain of %d made %d" \
      $pass [[[lindex $chain 1] getInst] getName] $value [llength [lindex $chain 0]] $count]
    if {$count != [llength [lindex $chain 0]]} {
      set chain [set_chain $chain $count]
      incr changed
    }
    lappend next $chain
  }
  set chains $next
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# TREE CONNECTIVITY
# Every clock pin of a register, an array or a partition must be reached from a
# clock port through the tree's buffers and gates.
set reached {}
set nets {}
foreach port {clk pclk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [net_loads $net] {
    if {[dict exists $reached $iterm]} {
      continue
    }
    dict set reached $iterm 1
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net
        && ([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
      lappend nets [$output getNet]
    }
  }
}
set unreached 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      if {[$iterm getNet] ne "NULL" && ![dict exists $reached $iterm] && ![is_buffer $inst]} {
        puts "clock_tree: [$inst getName]/[[$iterm getMTerm] getName] is not reached from a clock port"
        incr unreached
      }
    }
  }
}
if {$unreached} {
  error "clock_tree: $unreached clock pins are not reached from a clock port"
}
puts "clock_tree: [dict size $reached] tree loads reached from clk and pclk"

# PORT BUDGETS AFTER THE TREE
# The budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] .. common port_hold.tcl]
check_placement -verbose
global_connect
