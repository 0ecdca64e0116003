# Times in ps. Read after svr_slice.sdc in scan shift by flat timing alone
# (scripts/flat_timing.sh). Sign-off's shift mode reads svr_slice.sdc without
# this file, so there scan_en stays held at 1 by case analysis; this file is
# where the enable itself is timed, and flat timing fails when its setup or
# hold in shift falls below flat timing's margins.

# SCAN ENABLE
# The tester drives scan_en like a scan input, so shift times it as a port on
# both shift clocks with the slice's budgets, from the pin to the partitions'
# scan_en pins and the top's scan flops. The slice's own SDC holds it at 1 in
# shift, as sign-off reads it, so that value is taken off here first.
unset_case_analysis [get_ports scan_en]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set input_budget 425

set_input_delay {*}$clk_outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max $input_budget -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# The enable reaches the clk chains, the partitions, the top's clock gate and
# the pclk chain, and each is timed against its own clock above. The input
# delay on one clock would otherwise meet the other clock's enables through the
# one-period bound of the clock crossings, which is no transfer the tester makes.
set clk_enables [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == SE"]
set partition_enables [get_pins {u_engine_*/scan_en u_transform/scan_en}]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
set pclk_enables [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == SE"]
set_false_path -setup -from [get_clocks pclk] -to [concat $clk_enables $partition_enables $gate_enables]
# The synthesized netlist has no scan flops yet, and so no pclk enables.
if {[llength $pclk_enables] > 0} {
  set_false_path -setup -from [get_clocks clk] -to $pclk_enables
}
