# Trials on the derivative engine's clock skew (run record "Derivative at
# M = 3: closure of the partitions and the slice", Engine skew: two trials).
# Not a flow stage and not a check: it reads a routed engine database at SS,
# estimates parasitics from placement, and reports the register and array
# clock pins' spread of clk arrival before and after each trial change,
# which it makes in memory only.
#   EXP_ODB=build/m3/svr_bin_engine/results/asap7/svr_bin_engine/base/6_final.odb \
#   openroad -no_init -exit runs/m3_skew_trials.tcl > runs/m3_skew_trials.txt
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach pattern {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $kit/asap7sc7p5t_[format $pattern $vt]
  }
}
read_liberty $kit/fakeregfile_32x46.lib
read_liberty $kit/fakeregfile_64x64.lib
read_db $::env(EXP_ODB)
set ::clock_tree_built 1
read_sdc $root/build/m3/constraints/svr_bin_engine.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_timing_derate

# Sinks of clk: register and array clock pins, walked as scripts/clock_tree.tcl does
proc clock_sinks {port} {
  set sinks {}
  set waiting [[sta::find_pin $port] vertices]
  array set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting vertex]
    if {$vertex eq "NULL" || [info exists seen($vertex)]} continue
    set seen($vertex) 1
    set pin [$vertex pin]
    if {![sta::is_clock $pin]} continue
    set onward 0
    set sink 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role in {wire combinational}} {
        lappend waiting [$edge to]
        set onward 1
      } elseif {$role in {"Reg Clk to Q" setup hold recovery removal}} {
        set sink 1
      }
    }
    $edges finish
    if {$sink && !$onward} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc measure {label} {
  estimate_parasitics -placement
  set origin [get_property [sta::find_pin clk] arrival_max_rise]
  set arrivals {}
  foreach pin [clock_sinks clk] {
    lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $origin}] [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "no clk sinks found"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early early_pin
  lassign [lindex $arrivals end] late late_pin
  puts [format "%-34s skew %5.1f ps  earliest %5.1f ps %s  latest %5.1f ps %s  root input slew %4.1f ps" \
    $label [expr {$late - $early}] $early $early_pin $late $late_pin [get_property [get_pins clkbuf_0_clk/A] slew_max]]
}

set block [ord::get_db_block]
measure "as routed"

# Trial 1: the arrays' clock buffers (copies of a BUFx24 leaf) in smaller sizes
set array_buffers {}
foreach inst [$block getInsts] {
  if {[string match array_clkbuf_* [$inst getName]]} {
    lappend array_buffers $inst
    puts "array clock buffer [$inst getName] [[$inst getMaster] getName] on [[[$inst findITerm A] getNet] getName]"
  }
}
foreach size {BUFx16f BUFx12f BUFx8 BUFx6f BUFx24} {
  foreach inst $array_buffers {
    replace_cell [get_cells [$inst getName]] [regsub {BUFx\d+f?} [[$inst getMaster] getName] $size]
  }
  measure "array clock buffers $size"
}

# Trial 2: the root buffer moved along the clock port's edge towards the
# middle of the two level-1 buffers (clock_root.tcl puts it beside the port)
set buffer_root [$block findInst clkbuf_0_clk]
lassign [$buffer_root getLocation] root_x root_y
foreach x {137860 110000 95000 90400 85000} {
  $buffer_root setLocation $x $root_y
  measure [format "root buffer at x %.2f um" [expr {$x / 1000.0}]]
}
$buffer_root setLocation $root_x $root_y
