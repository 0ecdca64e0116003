# ARRAY CLOCK PINS
# Each array takes the clock net of the register that drives its read address,
# which the wrapper keeps beside the macro. Repair buffers on the way are skipped.
proc register_clock_net {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      return [$clock_pin getNet]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [register_clock_net [[$inst findITerm {raddr_in[0]}] getNet]]
  if {$clock_net eq "NULL"} {
    error "cts_post: no register drives the read address of [$inst getName]"
  }
  [$inst findITerm rclk] connect $clock_net
  [$inst findITerm wclk] connect $clock_net
}

# PORT BUDGETS AFTER THE TREE
# The budgets now count from the mean register arrival, so the SDC is read again.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
