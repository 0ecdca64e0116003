proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing file $path"
  }
  puts [format "read %-64s %10d bytes  %s" $path [file size $path] \
    [clock format [file mtime $path] -format "%Y-%m-%d %H:%M" -gmt 1]]
  return $path
}

# RUN SETTINGS
set root [env_value STA_ROOT]
set level [env_value STA_LEVEL]
set corner [env_value STA_CORNER]
set mode [env_value STA_MODE]
set out [env_value STA_OUT]
set inputs [env_value STA_INPUTS] ;# level, netlist and SPEF for each level
file mkdir $out
cd $root

if {$corner ni {SS TT FF}} {
  fail "corner $corner is not one of SS, TT and FF"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {[llength $inputs] % 3 != 0} {
  fail "STA_INPUTS is not a list of level, netlist and SPEF triples"
}
set netlist [dict create]
set spef [dict create]
foreach {name netlist_path spef_path} $inputs {
  dict set netlist $name $netlist_path
  dict set spef $name $spef_path
}
if {![dict exists $netlist $level]} {
  fail "no netlist given for $level"
}
puts "$level $mode $corner"

# LIBERTY
# The kit cells come first, so that the session works in ps and fF.
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_dir $out/liberty
file mkdir $liberty_dir
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [readable $kit_dir/asap7sc7p5t_[format $pattern $vt $corner]]
  }

  # An ICG held open by case analysis (scan_en in shift) would pass no rising
  # edge, because the condition on its falling-only arc disables the default arc.
  # A copy without that condition keeps the gated registers timed.
  set kit_seq [readable $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set handle [open $kit_seq]
  set text [read $handle]
  close $handle
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended == 0} {
    fail "no ICG arc condition found in $kit_seq"
  }
  set seq $liberty_dir/[file tail $kit_seq]
  set handle [open $seq w]
  puts -nonewline $handle $text
  close $handle
  puts "ICG arcs mended in $seq: $mended"
  read_liberty $seq
}

# The arrays have a typical view only, which serves every corner.
foreach array {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty [readable $kit_dir/$array.lib]
}
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
if {$time_unit ne "ps"} {
  fail "the session works in $time_unit, not ps"
}

# NETLISTS
# The top links the partitions' own netlists as modules, so the engine is read once for its four copies.
foreach name [dict keys $netlist] {
  read_verilog [readable [dict get $netlist $name]]
}
if {![link_design -no_black_boxes $level]} {
  fail "$level does not link: a module or cell above has no netlist or Liberty view"
}
puts "linked $level: [sta::network_leaf_instance_count] leaf instances"

# Partition instances of the top, by the module that each links to
set partitions {}
foreach inst [get_cells *] {
  set module [get_property $inst ref_name]
  if {[dict exists $netlist $module] && $module ne $level} {
    lappend partitions [get_full_name $inst] $module
  }
}
if {$level eq "svr_slice"} {
  set counts [dict create svr_transform 0 svr_bin_engine 0]
  foreach {inst module} $partitions {
    dict incr counts $module
  }
  if {[dict get $counts svr_transform] != 1 || [dict get $counts svr_bin_engine] != 4} {
    fail "the slice holds $counts partition instances, not one transform and four engines"
  }
}
foreach {inst module} $partitions {
  puts "partition $inst is $module"
}

# PARASITICS
# Each SPEF is read as written, with the divider that its header names, so a
# slash inside a flattened partition name stays part of the name.
# Every level's layout is flat, so a slash inside a SPEF name is part of the
# name. A SPEF that declares / as its divider (the flow's own 6_final.spef) is
# read from a copy that declares | instead.
# A name that the netlist lacks means that the SPEF belongs to another layout,
# so every such warning fails the run.
proc read_parasitics {pattern args} {
  set path [readable [string map [list %c $::corner] $pattern]]
  set handle [open $path]
  set head [read $handle 4096]
  close $handle
  set copy ""
  if {[regexp -line {^\*DIVIDER /\s*$} $head]} {
    set copy $::out/divider.spef
    exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $path > $copy
    puts "read $path with | as its divider"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args [expr {$copy eq "" ? $path : $copy}]} message]
  set text [sta::redirect_string_end]
  if {$copy ne ""} {
    file delete $copy
  }
  set log [open $::out/read_spef.log a]
  puts -nonewline $log $text
  close $log
  if {$failed} {
    fail "read_spef $args $path: $message"
  }
  set lost [regexp -all -line {not found\.?$} $text]
  if {$lost} {
    puts [join [lrange [split [string trim $text] "\n"] 0 4] "\n"]
    fail "$path names $lost nets or pins that [expr {$args eq "" ? $::level : [lindex $args end]}] lacks"
  }
}
file delete $out/read_spef.log
read_parasitics [dict get $spef $level]
foreach {inst module} $partitions {
  read_parasitics [dict get $spef $module] -path $inst
}

# Only drivers that reach a load count, because the tree builder's dummy loads
# (clkload*), unused array outputs and unused ports have no wire to extract.
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out/parasitic_annotation.rpt w]
puts $report $annotation
close $report
set unannotated_loaded {}
set unannotated_free 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  if {[load_count $pin] == 0} {
    incr unannotated_free
  } else {
    lappend unannotated_loaded $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation printed no count of partially annotated drivers"
}
puts "parasitics: [llength $unannotated_loaded] loaded drivers unannotated, $partial partially,\
  $unannotated_free without a load"
set allowed_unannotated 0
if {[info exists ::env(STA_UNANNOTATED)]} {
  set allowed_unannotated $::env(STA_UNANNOTATED)
}
if {[llength $unannotated_loaded] + $partial > $allowed_unannotated} {
  puts "unannotated: [lrange $unannotated_loaded 0 19]"
  fail "[expr {[llength $unannotated_loaded] + $partial}] driven nets lack parasitics (at most $allowed_unannotated)"
}

# CONSTRAINTS
# As at sign-off: the tree is built, every clock is propagated, on-chip variation.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc [readable constraints/$level.sdc]
source $sdc

# Stepping B's rules are read over the level's own, as in its sign-off modes.
if {[info exists ::env(STA_SDC_OVERLAY)]} {
  foreach overlay $::env(STA_SDC_OVERLAY) {
    source [readable $overlay]
  }
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The slice's own SDC has no arrays, so the partitions' derate for their
# typical-only view is applied here.
if {$level eq "svr_slice"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
}
