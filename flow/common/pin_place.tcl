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

# Spread pins evenly from one coordinate to another along an edge, on the
# tracks of M5 (south, north) or M4 (west, east).
proc place_edge_pins {names edge from to} {
  global placed_pins die_ux die_uy
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track $die_uy] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_ux $track] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    lappend placed_pins $name
    set position [expr {$position + $step}]
  }
}

# ENGINE
# Every pin faces the spine on the south edge. Weight access sits under the
# weight arrays, the spectrum under the multipliers and the results under the
# transform buffer. The south engines are this block mirrored about x, so the
# order serves all four.
if {[$block getName] eq "svr_bin_engine"} {
  set order [ports_matching {
    wacc_req wacc_write wacc_input* wacc_bin* wacc_part wacc_wdata* wacc_ack wacc_rdata*
    cfg_level* cfg_mu*
    spec_data*
    frame_start frame_valid clk rst_n
    scan_en scan_in* scan_out*
    soft_valid soft_start soft_data* err_valid err_data*
  }]
  place_edge_pins $order south 3.0 [expr {$die_ux - 3.0}]
}

# TRANSFORM
# Block input on the west edge and everything else on the east edge, both at
# mid-height, where the spine meets the partition.
if {[$block getName] eq "svr_transform"} {
  set middle [expr {$die_uy / 2}]
  place_edge_pins [ports_matching {in_valid in_start in_data*}] west [expr {$middle - 3.5}] [expr {$middle + 2.5}]
  set order [ports_matching {
    frame_start frame_run frame_block
    spec_data*
    clk rst_n
    stat_drop_*
    scan_en scan_in* scan_out*
  }]
  place_edge_pins $order east [expr {$middle - 7.5}] [expr {$middle + 7.5}]
}

# Every port must have a place in the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins && [$bterm getSigType] ni {POWER GROUND}} {
    error "pin_place: port [$bterm getName] has no place"
  }
}
