source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# LATEST DATABASE
set results $::env(RESULTS_DIR)
set stage ""
foreach candidate {6_final 4_cts 3_place} {
  if {[file exists $results/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  error "write_views: no placed database in $results"
}
read_db $results/$stage.odb

# CONSTRAINTS
# The flow mode keeps the scan arcs in the model, and the driving cell is left
# out because write_timing_model would add its delay to every input arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_NO_DRIVING_CELL) 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(PARTITION_SDC)
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  set parasitics "extracted ($stage.spef)"
  read_spef $results/$stage.spef
} else {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}
puts "views: $::env(DESIGN_NAME) corner $corner from $results/$stage.odb, parasitics $parasitics"

# VIEWS
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
