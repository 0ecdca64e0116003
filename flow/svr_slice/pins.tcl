global placed_pins die_ux die_uy
set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set placed_pins {}

# Ports in the order of the patterns, bus bits in ascending order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread pins evenly along an edge, on the M5 tracks (south) or the M4 tracks (west, east).
proc place_edge_pins {names edge from to} {
  global placed_pins die_ux die_uy
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_ux $track] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    lappend placed_pins $name
    set position [expr {$position + $step}]
  }
}

proc partition_box {master_name index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set box [[lindex [lsort -dictionary -index 0 $found] $index 1] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Partition positions from the floorplan, which runs before this script in the flow.
lassign [partition_box svr_transform 0] transform_lx - transform_ux -
lassign [partition_box svr_bin_engine 0] west_lx - west_ux -
lassign [partition_box svr_bin_engine 1] east_lx - east_ux -
set middle [expr {$die_uy / 2}]
set clock_x [expr {($west_ux + $east_lx) / 2}]

# BLOCK INPUT AND SOFT OUTPUT
# Both sit at spine height, where the transform's input pins and the merge are.
place_edge_pins [ports_matching {in_valid in_start in_data*}] west [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_edge_pins [ports_matching {out_valid out_start out_data*}] east [expr {$middle - 8.0}] [expr {$middle + 8.0}]

# CLOCK AND APB
# clk enters under the middle channel, which its trunk climbs to the spine.
# The APB port, pclk and the resets sit on either side of it.
place_edge_pins clk south $clock_x $clock_x
place_edge_pins [ports_matching {paddr* psel penable pwrite pwdata* pstrb* pprot* presetn pclk}] south \
  [expr {$clock_x - 44.0}] [expr {$clock_x - 5.0}]
place_edge_pins [ports_matching {rst_n prdata* pready pslverr}] south \
  [expr {$clock_x + 5.0}] [expr {$clock_x + 33.0}]

# SCAN
# A partition covers the south edge from its foot to the spine, and the top has no
# rows under it, so a scan port there could not be buffered for a hundred microns.
# Each partition's scan ports therefore sit at the foot of the channel or strip
# beside its scan pins: the transform's at the channel to the west engines, the
# west engines' at the middle channel west of clk, and the east engines' with the
# top's own chains at the east strip. The test controls sit east of clk, beside
# the reset logic that test_mode drives, since a net between the feet of two
# channels runs unbuffered under a partition. The pclk chain begins and ends on
# the APB port registers beside the APB pins, so its ports join the west
# engines' at the middle channel: at the east strip its nets ran 172 um under
# an engine and passed 146 ps at SS (run record Second closure pass).
set transform_chains {}
set west_chains {}
set east_chains {}
foreach chain {0 1 2 3} {
  lappend transform_chains "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
foreach engine {0 2 1 3} {
  for {set chain [expr {4 * $engine + 4}]} {$chain < 4 * $engine + 8} {incr chain} {
    if {$engine % 2 == 0} {
      lappend west_chains "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
    } else {
      lappend east_chains "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
    }
  }
}
set foot_margin 0.6
place_edge_pins [ports_matching $transform_chains] south \
  [expr {$transform_ux + $foot_margin}] [expr {$west_lx - $foot_margin}]
lappend west_chains {scan_in\[21\]} {scan_out\[21\]}
place_edge_pins [ports_matching $west_chains] south \
  [expr {$west_ux + $foot_margin}] [expr {$clock_x - $foot_margin}]
place_edge_pins [ports_matching {scan_en test_mode}] south \
  [expr {$clock_x + 1.5}] [expr {$clock_x + 3.5}]
place_edge_pins [ports_matching [list {*}$east_chains {scan_in\[20\]} {scan_out\[20\]}]] \
  south [expr {$east_ux + $foot_margin}] [expr {$die_ux - $foot_margin}]

# Every port must have a place in the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: port [$bterm getName] has no place"
  }
}
