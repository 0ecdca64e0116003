source [file join [file dirname [info script]] sta_load.tcl]

# SETUP MARGINS
# A positive margin tightens the check, to see it fail.
set setup_margin 0
set hold_margin 0
if {[info exists ::env(STA_SETUP_MARGIN)]} {
  set setup_margin $::env(STA_SETUP_MARGIN)
}
if {[info exists ::env(STA_HOLD_MARGIN)]} {
  set hold_margin $::env(STA_HOLD_MARGIN)
}

# CONSTRAINT CHECK
# Port delays are judged by each level's own sign-off, and the resets carry a
# bound instead of an input delay, so only what flat linking can add is checked.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
set report [open $out/check_setup.rpt w]
puts $report $findings
close $report
if {$findings ne ""} {
  puts $findings
  fail "check_setup is not clean"
}

# SLACK
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap input} -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap input} -digits 1 > $out/hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end > $out/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 50 -format end > $out/hold_ends.rpt

set endpoints [sta::endpoint_count]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
if {$endpoints == 0 || abs($setup_wns) >= 1e20 || abs($hold_worst) >= 1e20} {
  fail "no timed paths found ($endpoints endpoints)"
}

set verdict PASS
set reasons {}

# SCAN ENABLE
# Flat timing in shift times scan_en from its pin against both clocks
# (constraints/svr_slice_shift.sdc). Sign-off's shift mode holds the enable at 1
# by case analysis, so these figures are the only timing of the enable itself.
set enable_lines {}
if {$level eq "svr_slice" && $mode eq "shift"} {
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $out/scan_en_setup.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $out/scan_en_hold.rpt
  foreach side {max min} name {setup hold} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      fail "no $name path starts at scan_en in shift"
    }
    set enable_$name $worst
    lappend enable_lines [format "scan_en %-6s %.1f ps" $name $worst]
  }
  if {$enable_setup < $setup_margin || $enable_hold < $hold_margin} {
    set verdict FAIL
    lappend reasons "scan_en below its margins"
  }
}
if {$setup_wns < $setup_margin} {
  set verdict FAIL
  lappend reasons "setup [format %.1f $setup_wns] ps below $setup_margin"
}
if {$hold_worst < $hold_margin} {
  set verdict FAIL
  lappend reasons "hold [format %.1f $hold_worst] ps below $hold_margin"
}

# SUMMARY
set lines [list \
  "level          $level" \
  "mode           $mode" \
  "corner         $corner" \
  "endpoints      $endpoints" \
  [format "setup WNS      %.1f ps" $setup_wns] \
  [format "setup TNS      %.1f ps" $setup_tns] \
  "setup failing  $setup_failing endpoints" \
  [format "hold worst     %.1f ps" $hold_worst] \
  [format "hold TNS       %.1f ps" $hold_tns] \
  "hold failing   $hold_failing endpoints" {*}$enable_lines \
  [string trim "result         $verdict [join $reasons {, }]"]]
set summary [open $out/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
  exit 1
}
puts "RESULT PASS"
exit 0
