set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# SWAP
# Every rising-edge flop without reset becomes the scan flop of the same drive
# and Vt, under the same name. Both have only QN, so the function is unchanged.
# The reset synchronizers use flops with asynchronous reset, which have no scan
# twin and stay off the chains. swapMaster refuses masters with other pins, so
# each flop is made again.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    if {[string match *DFF* [$master getName]] || [string match DHL* [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin_name {D CLK QN} {
    dict set nets $pin_name [[$inst findITerm $pin_name] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin_name net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin_name] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
dict for {master_name count} $kept {
  puts "scan_swap: $count $master_name left off the chains"
}
