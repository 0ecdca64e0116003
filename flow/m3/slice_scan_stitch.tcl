# Derivative-only scan stitch of the slice: release 1.0's stitch
# (flow/svr_slice/scan_stitch.tcl), then each chain's order shortened by 2-opt.
# Release 1.0 does not read this file.
#
# Release 1.0's order steps from the scan_in pin to the nearest flop not yet
# taken and keeps the flop nearest scan_out for the end. Such a tour leaves a
# few long steps: on the derivative's first trial, 467 um from
# u_input.feed_data[2] to u_merge.out_data[14] and 303 um into
# u_input.feed_data[0]. At M = 3 the first of them missed setup by 611 ps in
# the flow's session at the tree (where the scan enable is free and shift
# paths are timed at the functional clock), the repair could not bring it
# above -275 ps, and its setup repair at global route then took out hold
# buffers. Each chain's order is improved by 2-opt moves (reversing a run of
# flops where that shortens the chain), with the scan_in pin and the last flop
# kept, and stitched again; scan_chains.csv is written again in the new order.

source [file join [file dirname [info script]] .. svr_slice scan_stitch.tcl]

proc m3_distance {xs ys a b} {
  return [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
}

# Order of the points 0 .. n-1 with both ends kept, by 2-opt with first improvement
proc m3_two_opt {xs ys} {
  set n [llength $xs]
  set order {}
  for {set k 0} {$k < $n} {incr k} {
    lappend order $k
  }
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set i 1} {$i < $n - 2} {incr i} {
      set a [lindex $order [expr {$i - 1}]]
      set b [lindex $order $i]
      set ab [m3_distance $xs $ys $a $b]
      for {set j [expr {$i + 1}]} {$j < $n - 1} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set gain [expr {$ab + [m3_distance $xs $ys $c $d] - [m3_distance $xs $ys $a $c] - [m3_distance $xs $ys $b $d]}]
        if {$gain > 1e-6} {
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set b [lindex $order $i]
          set ab [m3_distance $xs $ys $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc m3_chain_length {xs ys order} {
  set length 0.0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set length [expr {$length + [m3_distance $xs $ys [lindex $order [expr {$k - 1}]] [lindex $order $k]]}]
  }
  return $length
}

# The chains as release 1.0's stitch wrote them
set m3_chain_file $::env(RESULTS_DIR)/scan_chains.csv
set input [open $m3_chain_file]
gets $input header
set m3_chains [dict create]
while {[gets $input line] >= 0} {
  lassign [split $line ,] chain position name inverted
  dict lappend m3_chains $chain $name
}
close $input

set m3_block [ord::get_db_block]
set output [open $m3_chain_file w]
puts $output $header
dict for {chain names} $m3_chains {
  set insts {}
  foreach name $names {
    set inst [$m3_block findInst $name]
    if {$inst eq "NULL"} {
      error "m3 scan_stitch: $name of chain $chain is not in the design"
    }
    lappend insts $inst
  }
  set box [[$m3_block findBTerm "scan_in\[$chain\]"] getBBox]
  set xs [list [micron [$box xCenter]]]
  set ys [list [micron [$box yCenter]]]
  foreach inst $insts {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set identity {}
  for {set k 0} {$k < [llength $xs]} {incr k} {
    lappend identity $k
  }
  set before [m3_chain_length $xs $ys $identity]
  set order [m3_two_opt $xs $ys]
  set after [m3_chain_length $xs $ys $order]
  set longest 0.0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set step [m3_distance $xs $ys [lindex $order [expr {$k - 1}]] [lindex $order $k]]
    if {$step > $longest} {
      set longest $step
    }
  }

  # Stitched again in the new order: the first flop from the scan_in pin's
  # net, each next one from the QN of the one before. The last flop, and so
  # the buffer to scan_out, stay.
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach index [lrange $order 1 end] {
    set inst [lindex $insts [expr {$index - 1}]]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne $previous} {
      $scan_pin disconnect
      $scan_pin connect $previous
    }
    set previous [output_net $inst]
    puts $output "$chain,$position,[$inst getName],[expr {$position % 2 == 0}]"
    incr position
  }
  puts [format "m3 scan_stitch: chain %s, %d flops, %.0f um before and %.0f um after 2-opt, longest step %.1f um" \
    $chain [llength $insts] $before $after $longest]
}
close $output
