proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FF_ROOT FF_LEVEL FF_ODB FF_SPEF FF_FAST_LIBS FF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(FF_LEVEL)
set spef $::env(FF_SPEF)
set out $::env(FF_OUT)
set slow_libs {}
if {[info exists ::env(FF_SLOW_LIBS)]} {
  set slow_libs $::env(FF_SLOW_LIBS)
}
set sdc {}
if {[info exists ::env(FF_SDC)]} {
  set sdc $::env(FF_SDC)
}
foreach path [concat $::env(FF_FAST_LIBS) $slow_libs $::env(FF_ODB) $spef $sdc] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}
file mkdir $out

# LIBERTY
# With a slow list the session has the flow's two corners, slow read first,
# and every figure below is taken at the fast one.
suppress_message STA 1212
set scene {}
if {[llength $slow_libs]} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FF_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set scene {-scenes fast}
} else {
  foreach lib $::env(FF_FAST_LIBS) {
    read_liberty $lib
  }
}
puts "LIBERTY READ"

# LAYOUT AND PARASITICS
# Sign-off reads them before and after the SDC, because a set_load after the
# first read is timed wrongly until the SPEF is read once more. FF_SPEF_ONCE
# reads them once for both corners, as the flow's final report does.
read_db $::env(FF_ODB)
set spef_once [expr {[info exists ::env(FF_SPEF_ONCE)] && $::env(FF_SPEF_ONCE)}]
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
  if {$::scene eq "" || $::spef_once} {
    read_spef $::spef
  } else {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
  }
  sta::set_path_divider /
}

# CONSTRAINTS
# The functional mode at FF, as sign-off sets it up, or else the SDC that the
# flow wrote for its final report.
if {$sdc ne ""} {
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  read_parasitics
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) FF
  set ::env(SIGNOFF_ROLE) fast
  cd $::env(FF_ROOT)
  source constraints/$level.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

# FIGURES
proc worst_path {side} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$::scene]
  if {[llength $paths] == 0} {
    fail "no $side path"
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# One row an endpoint: endpoint, startpoint, slack
foreach side {min max} {
  set handle [open $out/endpoints_$side.tsv w]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$scene] {
    puts $handle [join [list [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] [format %.3f [get_property $path slack]]] "\t"]
  }
  close $handle
}

# The kit's FF view of the RVT XOR, XNOR and half-adder cells has an
# unconditional arc beside the conditional ones, which a session linked to the
# SS view drops. One instance's arcs show which ones this session times.
set probe [lindex [get_cells -filter "ref_name == XNOR2x2_ASAP7_75t_R" *] 0]
if {$probe eq ""} {
  fail "no XNOR2x2_ASAP7_75t_R instance"
}
sta::redirect_file_begin $out/xnor_edges.rpt
report_edges -from [get_full_name $probe]/A -to [get_full_name $probe]/Y
sta::redirect_file_end

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 {*}$scene > $out/hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 {*}$scene > $out/setup.rpt
report_check_types -max_slew -digits 2 -no_line_splits {*}$scene > $out/max_slew.rpt

# The first row under the dashes names the pin with the least slew slack.
set handle [open $out/max_slew.rpt]
set lines [split [read $handle] "\n"]
close $handle
set row [lindex $lines [expr {[lsearch -regexp $lines {^-+$}] + 1}]]
if {[llength $row] < 4 || ![string is double [lindex $row 2]]} {
  fail "no pin row in $out/max_slew.rpt"
}
lassign $row slew_pin slew_limit slew

lassign [worst_path min] hold hold_from hold_to
lassign [worst_path max] setup setup_from setup_to
set summary [open $out/summary.txt w]
foreach {key value} [list level $level hold $hold hold_from $hold_from hold_to $hold_to \
                       setup $setup setup_from $setup_from setup_to $setup_to \
                       slew $slew slew_limit $slew_limit slew_pin $slew_pin] {
  puts $summary "$key $value"
  puts "$key $value"
}
close $summary
puts "SESSION DONE"
