source [file join [file dirname [info script]] report_placed.tcl]
report_placed detail_place

# SETUP REPAIR
# The clock tree starts from this database, so the sizing repair belongs to
# placement. Hold is left for the tree, since the clocks are still ideal here.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_placed place_repair
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
