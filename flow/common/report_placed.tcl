# One line for the run record, counted without taps and arrays.
proc report_placed {label} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts [format "PLACED %s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f cells=%d cell_area_um2=%.0f" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area]
}
