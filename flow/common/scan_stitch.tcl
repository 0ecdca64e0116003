set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [micron $x] [micron $y]]
}

# A port's net, or the net behind the buffer that buffer_ports put on it.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# BANDS
# The flops are cut into equal bands across the longer side of the core, one
# chain per band, so that no chain crosses another's area.
set core [$block getCoreArea]
set wide [expr {[$core dx] >= [$core dy]}]
set axis [expr {$wide ? 0 : 1}]
set keyed {}
foreach inst $flops {
  lappend keyed [list [lindex [location $inst] $axis] [$inst getName] $inst]
}
set keyed [lsort -real -index 0 $keyed]
set band_size [expr {int(ceil([llength $keyed] / double($chain_count)))}]

# ORDER
# Within a band, each chain starts at the flop nearest its scan_in pin and then
# steps to the nearest flop not yet taken.
set order_file [open $::env(RESULTS_DIR)/scan_chains.csv w]
puts $order_file "chain,position,instance,qn_inverted"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band {}
  foreach entry [lrange $keyed [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]] {
    lappend band [lindex $entry 2]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set box [$in_port getBBox]
  set here [list [micron [$box xCenter]] [micron [$box yCenter]]]

  set chain_order {}
  while {[llength $band]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $band {
      lassign [location $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $band $best]
    set band [lreplace $band $best $best]
    lappend chain_order $inst
    set here [location $inst]
  }

  # STITCH
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $chain_order {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set previous [output_net $inst]
    # QN shows the complement of the bit that entered scan_in after an odd number of flops.
    puts $order_file "$chain,$position,[$inst getName],[expr {$position % 2 == 0}]"
    incr position
  }

  # The RTL ties scan_out low. Its driver is removed, and a buffer beside the
  # port drives it from the last flop instead.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set master_name [[$driver getMaster] getName]
      if {[string match TIE* $master_name]} {
        odb::dbInst_destroy $driver
      } elseif {[string match BUF* $master_name]} {
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        foreach tie_iterm [$tie_net getITerms] {
          if {[string match TIE* [[[$tie_iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie_iterm getInst]
          }
        }
      } else {
        error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName] ($master_name), not a tie"
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [$out_port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $chain has [llength $chain_order] flops"
}
close $order_file
global_connect
