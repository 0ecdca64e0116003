include = ["signoff/svr_slice_b.limits.toml", "signoff/svr_slice.coverage.toml"]
design = "designs/svr_slice.json"
patience = 3

[vars]
base = "build/svr_slice/results/asap7/svr_slice/base"
results = "build/svr_slice/results/asap7/svr_slice/eco"
engine_results = "build/svr_bin_engine/results/asap7/svr_bin_engine/eco"
transform_results = "build/svr_transform/results/asap7/svr_transform/eco"

# The ECO changes no logic, so the netlist to compare with is still the base's synthesis.
[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# FROZEN
# Placement is not held, because the legalizer may shift a cell that the ECO resized.
[frozen]
start = "$base/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "logic", "clock_tree"]

# ARRAYS
# The kit's models of these register files lack the LEF's pins, so the project's own stand in.
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# PARTITIONS
# Stepping B's partitions, each judged by its own stepping-B run. Each timing view
# is written in a session with one corner, from an SDC without a driving cell, and
# the GDS is the one that the partition's own run judged.
[[macro]]
name = "svr_bin_engine"
lef = "$engine_results/views/svr_bin_engine.lef"
gds = "$engine_results/6_final.gds"
lib = { slow = "$engine_results/views/svr_bin_engine_slow.lib", typical = "$engine_results/views/svr_bin_engine_typical.lib", fast = "$engine_results/views/svr_bin_engine_fast.lib" }
report = "build/signoff/svr_bin_engine_b/report.json"

[[macro]]
name = "svr_transform"
lef = "$transform_results/views/svr_transform.lef"
gds = "$transform_results/6_final.gds"
lib = { slow = "$transform_results/views/svr_transform_slow.lib", typical = "$transform_results/views/svr_transform_typical.lib", fast = "$transform_results/views/svr_transform_fast.lib" }
report = "build/signoff/svr_transform_b/report.json"

# MODES
# The second file sets stepping B's hold uncertainty and transition over the base constraints.
[[mode]]
name = "func"
sdc = ["constraints/svr_slice.sdc", "constraints/stepping_b.sdc"]

# Shift holds scan_en (and test_mode) at 1 by case analysis, from the slice's own
# SDC. The enable's own timing from its pin, on each shift clock, is flat
# timing's (constraints/svr_slice_shift.sdc, scripts/flat_timing.sh).
[[mode]]
name = "shift"
sdc = ["constraints/svr_slice.sdc", "constraints/stepping_b.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's two chains are added by the flow after synthesis"

# UNUSED APB INPUTS
# The interface specification leaves these APB4 inputs unread at the slice.
[[allow]]
what = "unread_input"
names = ["penable", "pprot", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "transfers start on psel, protection is ignored, and no register has more than 22 bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released through its own svr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request, a level that stays high until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "APB acknowledge, a level that stays high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stages"]
reason = "clk reset flag for the pclk side, so that a waiting access ends with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write", "u_apb.hold_strb"]
reason = "held before the request rises and read by the clk side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_rdata", "u_regs.hold_error"]
reason = "held before the acknowledge rises and read by the pclk side only after the synchronized acknowledge"

# POWER
# The chip's bumps land on the M9 strap groups, one site of each rail every 50 um
# along a group, with the two rails' sites staggered by 25 um (plan, Power). Each
# bump's pad covers 16 um of its group, so it feeds each of the group's four
# straps at five points 4 um apart. The two lists are written by
# scripts/bump_sources.py.
[power]
sources.VDD = [["M9", 32.08, 6.48], ["M9", 32.08, 10.48], ["M9", 32.08, 14.48], ["M9", 32.08, 18.48], ["M9", 32.08, 22.48], ["M9", 32.08, 56.48], ["M9", 32.08, 60.48], ["M9", 32.08, 64.48], ["M9", 32.08, 68.48], ["M9", 32.08, 72.48], ["M9", 32.08, 106.48], ["M9", 32.08, 110.48], ["M9", 32.08, 114.48], ["M9", 32.08, 118.48], ["M9", 32.08, 122.48], ["M9", 32.08, 156.48], ["M9", 32.08, 160.48], ["M9", 32.08, 164.48], ["M9", 32.08, 168.48], ["M9", 32.08, 172.48], ["M9", 32.08, 206.48], ["M9", 32.08, 210.48], ["M9", 32.08, 214.48], ["M9", 32.08, 218.48], ["M9", 32.08, 222.48], ["M9", 36.08, 6.48], ["M9", 36.08, 10.48], ["M9", 36.08, 14.48], ["M9", 36.08, 18.48], ["M9", 36.08, 22.48], ["M9", 36.08, 56.48], ["M9", 36.08, 60.48], ["M9", 36.08, 64.48], ["M9", 36.08, 68.48], ["M9", 36.08, 72.48], ["M9", 36.08, 106.48], ["M9", 36.08, 110.48], ["M9", 36.08, 114.48], ["M9", 36.08, 118.48], ["M9", 36.08, 122.48], ["M9", 36.08, 156.48], ["M9", 36.08, 160.48], ["M9", 36.08, 164.48], ["M9", 36.08, 168.48], ["M9", 36.08, 172.48], ["M9", 36.08, 206.48], ["M9", 36.08, 210.48], ["M9", 36.08, 214.48], ["M9", 36.08, 218.48], ["M9", 36.08, 222.48], ["M9", 40.08, 6.48], ["M9", 40.08, 10.48], ["M9", 40.08, 14.48], ["M9", 40.08, 18.48], ["M9", 40.08, 22.48], ["M9", 40.08, 56.48], ["M9", 40.08, 60.48], ["M9", 40.08, 64.48], ["M9", 40.08, 68.48], ["M9", 40.08, 72.48], ["M9", 40.08, 106.48], ["M9", 40.08, 110.48], ["M9", 40.08, 114.48], ["M9", 40.08, 118.48], ["M9", 40.08, 122.48], ["M9", 40.08, 156.48], ["M9", 40.08, 160.48], ["M9", 40.08, 164.48], ["M9", 40.08, 168.48], ["M9", 40.08, 172.48], ["M9", 40.08, 206.48], ["M9", 40.08, 210.48], ["M9", 40.08, 214.48], ["M9", 40.08, 218.48], ["M9", 40.08, 222.48], ["M9", 44.08, 6.48], ["M9", 44.08, 10.48], ["M9", 44.08, 14.48], ["M9", 44.08, 18.48], ["M9", 44.08, 22.48], ["M9", 44.08, 56.48], ["M9", 44.08, 60.48], ["M9", 44.08, 64.48], ["M9", 44.08, 68.48], ["M9", 44.08, 72.48], ["M9", 44.08, 106.48], ["M9", 44.08, 110.48], ["M9", 44.08, 114.48], ["M9", 44.08, 118.48], ["M9", 44.08, 122.48], ["M9", 44.08, 156.48], ["M9", 44.08, 160.48], ["M9", 44.08, 164.48], ["M9", 44.08, 168.48], ["M9", 44.08, 172.48], ["M9", 44.08, 206.48], ["M9", 44.08, 210.48], ["M9", 44.08, 214.48], ["M9", 44.08, 218.48], ["M9", 44.08, 222.48], ["M9", 82.08, 6.48], ["M9", 82.08, 10.48], ["M9", 82.08, 14.48], ["M9", 82.08, 18.48], ["M9", 82.08, 22.48], ["M9", 82.08, 56.48], ["M9", 82.08, 60.48], ["M9", 82.08, 64.48], ["M9", 82.08, 68.48], ["M9", 82.08, 72.48], ["M9", 82.08, 106.48], ["M9", 82.08, 110.48], ["M9", 82.08, 114.48], ["M9", 82.08, 118.48], ["M9", 82.08, 122.48], ["M9", 82.08, 156.48], ["M9", 82.08, 160.48], ["M9", 82.08, 164.48], ["M9", 82.08, 168.48], ["M9", 82.08, 172.48], ["M9", 82.08, 206.48], ["M9", 82.08, 210.48], ["M9", 82.08, 214.48], ["M9", 82.08, 218.48], ["M9", 82.08, 222.48], ["M9", 86.08, 6.48], ["M9", 86.08, 10.48], ["M9", 86.08, 14.48], ["M9", 86.08, 18.48], ["M9", 86.08, 22.48], ["M9", 86.08, 56.48], ["M9", 86.08, 60.48], ["M9", 86.08, 64.48], ["M9", 86.08, 68.48], ["M9", 86.08, 72.48], ["M9", 86.08, 106.48], ["M9", 86.08, 110.48], ["M9", 86.08, 114.48], ["M9", 86.08, 118.48], ["M9", 86.08, 122.48], ["M9", 86.08, 156.48], ["M9", 86.08, 160.48], ["M9", 86.08, 164.48], ["M9", 86.08, 168.48], ["M9", 86.08, 172.48], ["M9", 86.08, 206.48], ["M9", 86.08, 210.48], ["M9", 86.08, 214.48], ["M9", 86.08, 218.48], ["M9", 86.08, 222.48], ["M9", 90.08, 6.48], ["M9", 90.08, 10.48], ["M9", 90.08, 14.48], ["M9", 90.08, 18.48], ["M9", 90.08, 22.48], ["M9", 90.08, 56.48], ["M9", 90.08, 60.48], ["M9", 90.08, 64.48], ["M9", 90.08, 68.48], ["M9", 90.08, 72.48], ["M9", 90.08, 106.48], ["M9", 90.08, 110.48], ["M9", 90.08, 114.48], ["M9", 90.08, 118.48], ["M9", 90.08, 122.48], ["M9", 90.08, 156.48], ["M9", 90.08, 160.48], ["M9", 90.08, 164.48], ["M9", 90.08, 168.48], ["M9", 90.08, 172.48], ["M9", 90.08, 206.48], ["M9", 90.08, 210.48], ["M9", 90.08, 214.48], ["M9", 90.08, 218.48], ["M9", 90.08, 222.48], ["M9", 94.08, 6.48], ["M9", 94.08, 10.48], ["M9", 94.08, 14.48], ["M9", 94.08, 18.48], ["M9", 94.08, 22.48], ["M9", 94.08, 56.48], ["M9", 94.08, 60.48], ["M9", 94.08, 64.48], ["M9", 94.08, 68.48], ["M9", 94.08, 72.48], ["M9", 94.08, 106.48], ["M9", 94.08, 110.48], ["M9", 94.08, 114.48], ["M9", 94.08, 118.48], ["M9", 94.08, 122.48], ["M9", 94.08, 156.48], ["M9", 94.08, 160.48], ["M9", 94.08, 164.48], ["M9", 94.08, 168.48], ["M9", 94.08, 172.48], ["M9", 94.08, 206.48], ["M9", 94.08, 210.48], ["M9", 94.08, 214.48], ["M9", 94.08, 218.48], ["M9", 94.08, 222.48], ["M9", 132.08, 6.48], ["M9", 132.08, 10.48], ["M9", 132.08, 14.48], ["M9", 132.08, 18.48], ["M9", 132.08, 22.48], ["M9", 132.08, 56.48], ["M9", 132.08, 60.48], ["M9", 132.08, 64.48], ["M9", 132.08, 68.48], ["M9", 132.08, 72.48], ["M9", 132.08, 106.48], ["M9", 132.08, 110.48], ["M9", 132.08, 114.48], ["M9", 132.08, 118.48], ["M9", 132.08, 122.48], ["M9", 132.08, 156.48], ["M9", 132.08, 160.48], ["M9", 132.08, 164.48], ["M9", 132.08, 168.48], ["M9", 132.08, 172.48], ["M9", 132.08, 206.48], ["M9", 132.08, 210.48], ["M9", 132.08, 214.48], ["M9", 132.08, 218.48], ["M9", 132.08, 222.48], ["M9", 136.08, 6.48], ["M9", 136.08, 10.48], ["M9", 136.08, 14.48], ["M9", 136.08, 18.48], ["M9", 136.08, 22.48], ["M9", 136.08, 56.48], ["M9", 136.08, 60.48], ["M9", 136.08, 64.48], ["M9", 136.08, 68.48], ["M9", 136.08, 72.48], ["M9", 136.08, 106.48], ["M9", 136.08, 110.48], ["M9", 136.08, 114.48], ["M9", 136.08, 118.48], ["M9", 136.08, 122.48], ["M9", 136.08, 156.48], ["M9", 136.08, 160.48], ["M9", 136.08, 164.48], ["M9", 136.08, 168.48], ["M9", 136.08, 172.48], ["M9", 136.08, 206.48], ["M9", 136.08, 210.48], ["M9", 136.08, 214.48], ["M9", 136.08, 218.48], ["M9", 136.08, 222.48], ["M9", 140.08, 6.48], ["M9", 140.08, 10.48], ["M9", 140.08, 14.48], ["M9", 140.08, 18.48], ["M9", 140.08, 22.48], ["M9", 140.08, 56.48], ["M9", 140.08, 60.48], ["M9", 140.08, 64.48], ["M9", 140.08, 68.48], ["M9", 140.08, 72.48], ["M9", 140.08, 106.48], ["M9", 140.08, 110.48], ["M9", 140.08, 114.48], ["M9", 140.08, 118.48], ["M9", 140.08, 122.48], ["M9", 140.08, 156.48], ["M9", 140.08, 160.48], ["M9", 140.08, 164.48], ["M9", 140.08, 168.48], ["M9", 140.08, 172.48], ["M9", 140.08, 206.48], ["M9", 140.08, 210.48], ["M9", 140.08, 214.48], ["M9", 140.08, 218.48], ["M9", 140.08, 222.48], ["M9", 144.08, 6.48], ["M9", 144.08, 10.48], ["M9", 144.08, 14.48], ["M9", 144.08, 18.48], ["M9", 144.08, 22.48], ["M9", 144.08, 56.48], ["M9", 144.08, 60.48], ["M9", 144.08, 64.48], ["M9", 144.08, 68.48], ["M9", 144.08, 72.48], ["M9", 144.08, 106.48], ["M9", 144.08, 110.48], ["M9", 144.08, 114.48], ["M9", 144.08, 118.48], ["M9", 144.08, 122.48], ["M9", 144.08, 156.48], ["M9", 144.08, 160.48], ["M9", 144.08, 164.48], ["M9", 144.08, 168.48], ["M9", 144.08, 172.48], ["M9", 144.08, 206.48], ["M9", 144.08, 210.48], ["M9", 144.08, 214.48], ["M9", 144.08, 218.48], ["M9", 144.08, 222.48], ["M9", 182.08, 6.48], ["M9", 182.08, 10.48], ["M9", 182.08, 14.48], ["M9", 182.08, 18.48], ["M9", 182.08, 22.48], ["M9", 182.08, 56.48], ["M9", 182.08, 60.48], ["M9", 182.08, 64.48], ["M9", 182.08, 68.48], ["M9", 182.08, 72.48], ["M9", 182.08, 106.48], ["M9", 182.08, 110.48], ["M9", 182.08, 114.48], ["M9", 182.08, 118.48], ["M9", 182.08, 122.48], ["M9", 182.08, 156.48], ["M9", 182.08, 160.48], ["M9", 182.08, 164.48], ["M9", 182.08, 168.48], ["M9", 182.08, 172.48], ["M9", 182.08, 206.48], ["M9", 182.08, 210.48], ["M9", 182.08, 214.48], ["M9", 182.08, 218.48], ["M9", 182.08, 222.48], ["M9", 186.08, 6.48], ["M9", 186.08, 10.48], ["M9", 186.08, 14.48], ["M9", 186.08, 18.48], ["M9", 186.08, 22.48], ["M9", 186.08, 56.48], ["M9", 186.08, 60.48], ["M9", 186.08, 64.48], ["M9", 186.08, 68.48], ["M9", 186.08, 72.48], ["M9", 186.08, 106.48], ["M9", 186.08, 110.48], ["M9", 186.08, 114.48], ["M9", 186.08, 118.48], ["M9", 186.08, 122.48], ["M9", 186.08, 156.48], ["M9", 186.08, 160.48], ["M9", 186.08, 164.48], ["M9", 186.08, 168.48], ["M9", 186.08, 172.48], ["M9", 186.08, 206.48], ["M9", 186.08, 210.48], ["M9", 186.08, 214.48], ["M9", 186.08, 218.48], ["M9", 186.08, 222.48], ["M9", 190.08, 6.48], ["M9", 190.08, 10.48], ["M9", 190.08, 14.48], ["M9", 190.08, 18.48], ["M9", 190.08, 22.48], ["M9", 190.08, 56.48], ["M9", 190.08, 60.48], ["M9", 190.08, 64.48], ["M9", 190.08, 68.48], ["M9", 190.08, 72.48], ["M9", 190.08, 106.48], ["M9", 190.08, 110.48], ["M9", 190.08, 114.48], ["M9", 190.08, 118.48], ["M9", 190.08, 122.48], ["M9", 190.08, 156.48], ["M9", 190.08, 160.48], ["M9", 190.08, 164.48], ["M9", 190.08, 168.48], ["M9", 190.08, 172.48], ["M9", 190.08, 206.48], ["M9", 190.08, 210.48], ["M9", 190.08, 214.48], ["M9", 190.08, 218.48], ["M9", 190.08, 222.48], ["M9", 194.08, 6.48], ["M9", 194.08, 10.48], ["M9", 194.08, 14.48], ["M9", 194.08, 18.48], ["M9", 194.08, 22.48], ["M9", 194.08, 56.48], ["M9", 194.08, 60.48], ["M9", 194.08, 64.48], ["M9", 194.08, 68.48], ["M9", 194.08, 72.48], ["M9", 194.08, 106.48], ["M9", 194.08, 110.48], ["M9", 194.08, 114.48], ["M9", 194.08, 118.48], ["M9", 194.08, 122.48], ["M9", 194.08, 156.48], ["M9", 194.08, 160.48], ["M9", 194.08, 164.48], ["M9", 194.08, 168.48], ["M9", 194.08, 172.48], ["M9", 194.08, 206.48], ["M9", 194.08, 210.48], ["M9", 194.08, 214.48], ["M9", 194.08, 218.48], ["M9", 194.08, 222.48], ["M9", 232.08, 6.48], ["M9", 232.08, 10.48], ["M9", 232.08, 14.48], ["M9", 232.08, 18.48], ["M9", 232.08, 22.48], ["M9", 232.08, 56.48], ["M9", 232.08, 60.48], ["M9", 232.08, 64.48], ["M9", 232.08, 68.48], ["M9", 232.08, 72.48], ["M9", 232.08, 106.48], ["M9", 232.08, 110.48], ["M9", 232.08, 114.48], ["M9", 232.08, 118.48], ["M9", 232.08, 122.48], ["M9", 232.08, 156.48], ["M9", 232.08, 160.48], ["M9", 232.08, 164.48], ["M9", 232.08, 168.48], ["M9", 232.08, 172.48], ["M9", 232.08, 206.48], ["M9", 232.08, 210.48], ["M9", 232.08, 214.48], ["M9", 232.08, 218.48], ["M9", 232.08, 222.48], ["M9", 236.08, 6.48], ["M9", 236.08, 10.48], ["M9", 236.08, 14.48], ["M9", 236.08, 18.48], ["M9", 236.08, 22.48], ["M9", 236.08, 56.48], ["M9", 236.08, 60.48], ["M9", 236.08, 64.48], ["M9", 236.08, 68.48], ["M9", 236.08, 72.48], ["M9", 236.08, 106.48], ["M9", 236.08, 110.48], ["M9", 236.08, 114.48], ["M9", 236.08, 118.48], ["M9", 236.08, 122.48], ["M9", 236.08, 156.48], ["M9", 236.08, 160.48], ["M9", 236.08, 164.48], ["M9", 236.08, 168.48], ["M9", 236.08, 172.48], ["M9", 236.08, 206.48], ["M9", 236.08, 210.48], ["M9", 236.08, 214.48], ["M9", 236.08, 218.48], ["M9", 236.08, 222.48], ["M9", 240.08, 6.48], ["M9", 240.08, 10.48], ["M9", 240.08, 14.48], ["M9", 240.08, 18.48], ["M9", 240.08, 22.48], ["M9", 240.08, 56.48], ["M9", 240.08, 60.48], ["M9", 240.08, 64.48], ["M9", 240.08, 68.48], ["M9", 240.08, 72.48], ["M9", 240.08, 106.48], ["M9", 240.08, 110.48], ["M9", 240.08, 114.48], ["M9", 240.08, 118.48], ["M9", 240.08, 122.48], ["M9", 240.08, 156.48], ["M9", 240.08, 160.48], ["M9", 240.08, 164.48], ["M9", 240.08, 168.48], ["M9", 240.08, 172.48], ["M9", 240.08, 206.48], ["M9", 240.08, 210.48], ["M9", 240.08, 214.48], ["M9", 240.08, 218.48], ["M9", 240.08, 222.48], ["M9", 244.08, 6.48], ["M9", 244.08, 10.48], ["M9", 244.08, 14.48], ["M9", 244.08, 18.48], ["M9", 244.08, 22.48], ["M9", 244.08, 56.48], ["M9", 244.08, 60.48], ["M9", 244.08, 64.48], ["M9", 244.08, 68.48], ["M9", 244.08, 72.48], ["M9", 244.08, 106.48], ["M9", 244.08, 110.48], ["M9", 244.08, 114.48], ["M9", 244.08, 118.48], ["M9", 244.08, 122.48], ["M9", 244.08, 156.48], ["M9", 244.08, 160.48], ["M9", 244.08, 164.48], ["M9", 244.08, 168.48], ["M9", 244.08, 172.48], ["M9", 244.08, 206.48], ["M9", 244.08, 210.48], ["M9", 244.08, 214.48], ["M9", 244.08, 218.48], ["M9", 244.08, 222.48], ["M9", 282.08, 6.48], ["M9", 282.08, 10.48], ["M9", 282.08, 14.48], ["M9", 282.08, 18.48], ["M9", 282.08, 22.48], ["M9", 282.08, 56.48], ["M9", 282.08, 60.48], ["M9", 282.08, 64.48], ["M9", 282.08, 68.48], ["M9", 282.08, 72.48], ["M9", 282.08, 106.48], ["M9", 282.08, 110.48], ["M9", 282.08, 114.48], ["M9", 282.08, 118.48], ["M9", 282.08, 122.48], ["M9", 282.08, 156.48], ["M9", 282.08, 160.48], ["M9", 282.08, 164.48], ["M9", 282.08, 168.48], ["M9", 282.08, 172.48], ["M9", 282.08, 206.48], ["M9", 282.08, 210.48], ["M9", 282.08, 214.48], ["M9", 282.08, 218.48], ["M9", 282.08, 222.48], ["M9", 286.08, 6.48], ["M9", 286.08, 10.48], ["M9", 286.08, 14.48], ["M9", 286.08, 18.48], ["M9", 286.08, 22.48], ["M9", 286.08, 56.48], ["M9", 286.08, 60.48], ["M9", 286.08, 64.48], ["M9", 286.08, 68.48], ["M9", 286.08, 72.48], ["M9", 286.08, 106.48], ["M9", 286.08, 110.48], ["M9", 286.08, 114.48], ["M9", 286.08, 118.48], ["M9", 286.08, 122.48], ["M9", 286.08, 156.48], ["M9", 286.08, 160.48], ["M9", 286.08, 164.48], ["M9", 286.08, 168.48], ["M9", 286.08, 172.48], ["M9", 286.08, 206.48], ["M9", 286.08, 210.48], ["M9", 286.08, 214.48], ["M9", 286.08, 218.48], ["M9", 286.08, 222.48], ["M9", 290.08, 6.48], ["M9", 290.08, 10.48], ["M9", 290.08, 14.48], ["M9", 290.08, 18.48], ["M9", 290.08, 22.48], ["M9", 290.08, 56.48], ["M9", 290.08, 60.48], ["M9", 290.08, 64.48], ["M9", 290.08, 68.48], ["M9", 290.08, 72.48], ["M9", 290.08, 106.48], ["M9", 290.08, 110.48], ["M9", 290.08, 114.48], ["M9", 290.08, 118.48], ["M9", 290.08, 122.48], ["M9", 290.08, 156.48], ["M9", 290.08, 160.48], ["M9", 290.08, 164.48], ["M9", 290.08, 168.48], ["M9", 290.08, 172.48], ["M9", 290.08, 206.48], ["M9", 290.08, 210.48], ["M9", 290.08, 214.48], ["M9", 290.08, 218.48], ["M9", 290.08, 222.48], ["M9", 294.08, 6.48], ["M9", 294.08, 10.48], ["M9", 294.08, 14.48], ["M9", 294.08, 18.48], ["M9", 294.08, 22.48], ["M9", 294.08, 56.48], ["M9", 294.08, 60.48], ["M9", 294.08, 64.48], ["M9", 294.08, 68.48], ["M9", 294.08, 72.48], ["M9", 294.08, 106.48], ["M9", 294.08, 110.48], ["M9", 294.08, 114.48], ["M9", 294.08, 118.48], ["M9", 294.08, 122.48], ["M9", 294.08, 156.48], ["M9", 294.08, 160.48], ["M9", 294.08, 164.48], ["M9", 294.08, 168.48], ["M9", 294.08, 172.48], ["M9", 294.08, 206.48], ["M9", 294.08, 210.48], ["M9", 294.08, 214.48], ["M9", 294.08, 218.48], ["M9", 294.08, 222.48], ["M9", 332.08, 6.48], ["M9", 332.08, 10.48], ["M9", 332.08, 14.48], ["M9", 332.08, 18.48], ["M9", 332.08, 22.48], ["M9", 332.08, 56.48], ["M9", 332.08, 60.48], ["M9", 332.08, 64.48], ["M9", 332.08, 68.48], ["M9", 332.08, 72.48], ["M9", 332.08, 106.48], ["M9", 332.08, 110.48], ["M9", 332.08, 114.48], ["M9", 332.08, 118.48], ["M9", 332.08, 122.48], ["M9", 332.08, 156.48], ["M9", 332.08, 160.48], ["M9", 332.08, 164.48], ["M9", 332.08, 168.48], ["M9", 332.08, 172.48], ["M9", 332.08, 206.48], ["M9", 332.08, 210.48], ["M9", 332.08, 214.48], ["M9", 332.08, 218.48], ["M9", 332.08, 222.48], ["M9", 336.08, 6.48], ["M9", 336.08, 10.48], ["M9", 336.08, 14.48], ["M9", 336.08, 18.48], ["M9", 336.08, 22.48], ["M9", 336.08, 56.48], ["M9", 336.08, 60.48], ["M9", 336.08, 64.48], ["M9", 336.08, 68.48], ["M9", 336.08, 72.48], ["M9", 336.08, 106.48], ["M9", 336.08, 110.48], ["M9", 336.08, 114.48], ["M9", 336.08, 118.48], ["M9", 336.08, 122.48], ["M9", 336.08, 156.48], ["M9", 336.08, 160.48], ["M9", 336.08, 164.48], ["M9", 336.08, 168.48], ["M9", 336.08, 172.48], ["M9", 336.08, 206.48], ["M9", 336.08, 210.48], ["M9", 336.08, 214.48], ["M9", 336.08, 218.48], ["M9", 336.08, 222.48], ["M9", 340.08, 6.48], ["M9", 340.08, 10.48], ["M9", 340.08, 14.48], ["M9", 340.08, 18.48], ["M9", 340.08, 22.48], ["M9", 340.08, 56.48], ["M9", 340.08, 60.48], ["M9", 340.08, 64.48], ["M9", 340.08, 68.48], ["M9", 340.08, 72.48], ["M9", 340.08, 106.48], ["M9", 340.08, 110.48], ["M9", 340.08, 114.48], ["M9", 340.08, 118.48], ["M9", 340.08, 122.48], ["M9", 340.08, 156.48], ["M9", 340.08, 160.48], ["M9", 340.08, 164.48], ["M9", 340.08, 168.48], ["M9", 340.08, 172.48], ["M9", 340.08, 206.48], ["M9", 340.08, 210.48], ["M9", 340.08, 214.48], ["M9", 340.08, 218.48], ["M9", 340.08, 222.48], ["M9", 344.08, 6.48], ["M9", 344.08, 10.48], ["M9", 344.08, 14.48], ["M9", 344.08, 18.48], ["M9", 344.08, 22.48], ["M9", 344.08, 56.48], ["M9", 344.08, 60.48], ["M9", 344.08, 64.48], ["M9", 344.08, 68.48], ["M9", 344.08, 72.48], ["M9", 344.08, 106.48], ["M9", 344.08, 110.48], ["M9", 344.08, 114.48], ["M9", 344.08, 118.48], ["M9", 344.08, 122.48], ["M9", 344.08, 156.48], ["M9", 344.08, 160.48], ["M9", 344.08, 164.48], ["M9", 344.08, 168.48], ["M9", 344.08, 172.48], ["M9", 344.08, 206.48], ["M9", 344.08, 210.48], ["M9", 344.08, 214.48], ["M9", 344.08, 218.48], ["M9", 344.08, 222.48], ["M9", 382.08, 6.48], ["M9", 382.08, 10.48], ["M9", 382.08, 14.48], ["M9", 382.08, 18.48], ["M9", 382.08, 22.48], ["M9", 382.08, 56.48], ["M9", 382.08, 60.48], ["M9", 382.08, 64.48], ["M9", 382.08, 68.48], ["M9", 382.08, 72.48], ["M9", 382.08, 106.48], ["M9", 382.08, 110.48], ["M9", 382.08, 114.48], ["M9", 382.08, 118.48], ["M9", 382.08, 122.48], ["M9", 382.08, 156.48], ["M9", 382.08, 160.48], ["M9", 382.08, 164.48], ["M9", 382.08, 168.48], ["M9", 382.08, 172.48], ["M9", 382.08, 206.48], ["M9", 382.08, 210.48], ["M9", 382.08, 214.48], ["M9", 382.08, 218.48], ["M9", 382.08, 222.48], ["M9", 386.08, 6.48], ["M9", 386.08, 10.48], ["M9", 386.08, 14.48], ["M9", 386.08, 18.48], ["M9", 386.08, 22.48], ["M9", 386.08, 56.48], ["M9", 386.08, 60.48], ["M9", 386.08, 64.48], ["M9", 386.08, 68.48], ["M9", 386.08, 72.48], ["M9", 386.08, 106.48], ["M9", 386.08, 110.48], ["M9", 386.08, 114.48], ["M9", 386.08, 118.48], ["M9", 386.08, 122.48], ["M9", 386.08, 156.48], ["M9", 386.08, 160.48], ["M9", 386.08, 164.48], ["M9", 386.08, 168.48], ["M9", 386.08, 172.48], ["M9", 386.08, 206.48], ["M9", 386.08, 210.48], ["M9", 386.08, 214.48], ["M9", 386.08, 218.48], ["M9", 386.08, 222.48], ["M9", 390.08, 6.48], ["M9", 390.08, 10.48], ["M9", 390.08, 14.48], ["M9", 390.08, 18.48], ["M9", 390.08, 22.48], ["M9", 390.08, 56.48], ["M9", 390.08, 60.48], ["M9", 390.08, 64.48], ["M9", 390.08, 68.48], ["M9", 390.08, 72.48], ["M9", 390.08, 106.48], ["M9", 390.08, 110.48], ["M9", 390.08, 114.48], ["M9", 390.08, 118.48], ["M9", 390.08, 122.48], ["M9", 390.08, 156.48], ["M9", 390.08, 160.48], ["M9", 390.08, 164.48], ["M9", 390.08, 168.48], ["M9", 390.08, 172.48], ["M9", 390.08, 206.48], ["M9", 390.08, 210.48], ["M9", 390.08, 214.48], ["M9", 390.08, 218.48], ["M9", 390.08, 222.48], ["M9", 394.08, 6.48], ["M9", 394.08, 10.48], ["M9", 394.08, 14.48], ["M9", 394.08, 18.48], ["M9", 394.08, 22.48], ["M9", 394.08, 56.48], ["M9", 394.08, 60.48], ["M9", 394.08, 64.48], ["M9", 394.08, 68.48], ["M9", 394.08, 72.48], ["M9", 394.08, 106.48], ["M9", 394.08, 110.48], ["M9", 394.08, 114.48], ["M9", 394.08, 118.48], ["M9", 394.08, 122.48], ["M9", 394.08, 156.48], ["M9", 394.08, 160.48], ["M9", 394.08, 164.48], ["M9", 394.08, 168.48], ["M9", 394.08, 172.48], ["M9", 394.08, 206.48], ["M9", 394.08, 210.48], ["M9", 394.08, 214.48], ["M9", 394.08, 218.48], ["M9", 394.08, 222.48], ["M9", 432.08, 6.48], ["M9", 432.08, 10.48], ["M9", 432.08, 14.48], ["M9", 432.08, 18.48], ["M9", 432.08, 22.48], ["M9", 432.08, 56.48], ["M9", 432.08, 60.48], ["M9", 432.08, 64.48], ["M9", 432.08, 68.48], ["M9", 432.08, 72.48], ["M9", 432.08, 106.48], ["M9", 432.08, 110.48], ["M9", 432.08, 114.48], ["M9", 432.08, 118.48], ["M9", 432.08, 122.48], ["M9", 432.08, 156.48], ["M9", 432.08, 160.48], ["M9", 432.08, 164.48], ["M9", 432.08, 168.48], ["M9", 432.08, 172.48], ["M9", 432.08, 206.48], ["M9", 432.08, 210.48], ["M9", 432.08, 214.48], ["M9", 432.08, 218.48], ["M9", 432.08, 222.48], ["M9", 436.08, 6.48], ["M9", 436.08, 10.48], ["M9", 436.08, 14.48], ["M9", 436.08, 18.48], ["M9", 436.08, 22.48], ["M9", 436.08, 56.48], ["M9", 436.08, 60.48], ["M9", 436.08, 64.48], ["M9", 436.08, 68.48], ["M9", 436.08, 72.48], ["M9", 436.08, 106.48], ["M9", 436.08, 110.48], ["M9", 436.08, 114.48], ["M9", 436.08, 118.48], ["M9", 436.08, 122.48], ["M9", 436.08, 156.48], ["M9", 436.08, 160.48], ["M9", 436.08, 164.48], ["M9", 436.08, 168.48], ["M9", 436.08, 172.48], ["M9", 436.08, 206.48], ["M9", 436.08, 210.48], ["M9", 436.08, 214.48], ["M9", 436.08, 218.48], ["M9", 436.08, 222.48], ["M9", 440.08, 6.48], ["M9", 440.08, 10.48], ["M9", 440.08, 14.48], ["M9", 440.08, 18.48], ["M9", 440.08, 22.48], ["M9", 440.08, 56.48], ["M9", 440.08, 60.48], ["M9", 440.08, 64.48], ["M9", 440.08, 68.48], ["M9", 440.08, 72.48], ["M9", 440.08, 106.48], ["M9", 440.08, 110.48], ["M9", 440.08, 114.48], ["M9", 440.08, 118.48], ["M9", 440.08, 122.48], ["M9", 440.08, 156.48], ["M9", 440.08, 160.48], ["M9", 440.08, 164.48], ["M9", 440.08, 168.48], ["M9", 440.08, 172.48], ["M9", 440.08, 206.48], ["M9", 440.08, 210.48], ["M9", 440.08, 214.48], ["M9", 440.08, 218.48], ["M9", 440.08, 222.48], ["M9", 444.08, 6.48], ["M9", 444.08, 10.48], ["M9", 444.08, 14.48], ["M9", 444.08, 18.48], ["M9", 444.08, 22.48], ["M9", 444.08, 56.48], ["M9", 444.08, 60.48], ["M9", 444.08, 64.48], ["M9", 444.08, 68.48], ["M9", 444.08, 72.48], ["M9", 444.08, 106.48], ["M9", 444.08, 110.48], ["M9", 444.08, 114.48], ["M9", 444.08, 118.48], ["M9", 444.08, 122.48], ["M9", 444.08, 156.48], ["M9", 444.08, 160.48], ["M9", 444.08, 164.48], ["M9", 444.08, 168.48], ["M9", 444.08, 172.48], ["M9", 444.08, 206.48], ["M9", 444.08, 210.48], ["M9", 444.08, 214.48], ["M9", 444.08, 218.48], ["M9", 444.08, 222.48]]
sources.VSS = [["M9", 7.08, 31.48], ["M9", 7.08, 35.48], ["M9", 7.08, 39.48], ["M9", 7.08, 43.48], ["M9", 7.08, 47.48], ["M9", 7.08, 81.48], ["M9", 7.08, 85.48], ["M9", 7.08, 89.48], ["M9", 7.08, 93.48], ["M9", 7.08, 97.48], ["M9", 7.08, 131.48], ["M9", 7.08, 135.48], ["M9", 7.08, 139.48], ["M9", 7.08, 143.48], ["M9", 7.08, 147.48], ["M9", 7.08, 181.48], ["M9", 7.08, 185.48], ["M9", 7.08, 189.48], ["M9", 7.08, 193.48], ["M9", 7.08, 197.48], ["M9", 11.08, 31.48], ["M9", 11.08, 35.48], ["M9", 11.08, 39.48], ["M9", 11.08, 43.48], ["M9", 11.08, 47.48], ["M9", 11.08, 81.48], ["M9", 11.08, 85.48], ["M9", 11.08, 89.48], ["M9", 11.08, 93.48], ["M9", 11.08, 97.48], ["M9", 11.08, 131.48], ["M9", 11.08, 135.48], ["M9", 11.08, 139.48], ["M9", 11.08, 143.48], ["M9", 11.08, 147.48], ["M9", 11.08, 181.48], ["M9", 11.08, 185.48], ["M9", 11.08, 189.48], ["M9", 11.08, 193.48], ["M9", 11.08, 197.48], ["M9", 15.08, 31.48], ["M9", 15.08, 35.48], ["M9", 15.08, 39.48], ["M9", 15.08, 43.48], ["M9", 15.08, 47.48], ["M9", 15.08, 81.48], ["M9", 15.08, 85.48], ["M9", 15.08, 89.48], ["M9", 15.08, 93.48], ["M9", 15.08, 97.48], ["M9", 15.08, 131.48], ["M9", 15.08, 135.48], ["M9", 15.08, 139.48], ["M9", 15.08, 143.48], ["M9", 15.08, 147.48], ["M9", 15.08, 181.48], ["M9", 15.08, 185.48], ["M9", 15.08, 189.48], ["M9", 15.08, 193.48], ["M9", 15.08, 197.48], ["M9", 19.08, 31.48], ["M9", 19.08, 35.48], ["M9", 19.08, 39.48], ["M9", 19.08, 43.48], ["M9", 19.08, 47.48], ["M9", 19.08, 81.48], ["M9", 19.08, 85.48], ["M9", 19.08, 89.48], ["M9", 19.08, 93.48], ["M9", 19.08, 97.48], ["M9", 19.08, 131.48], ["M9", 19.08, 135.48], ["M9", 19.08, 139.48], ["M9", 19.08, 143.48], ["M9", 19.08, 147.48], ["M9", 19.08, 181.48], ["M9", 19.08, 185.48], ["M9", 19.08, 189.48], ["M9", 19.08, 193.48], ["M9", 19.08, 197.48], ["M9", 57.08, 31.48], ["M9", 57.08, 35.48], ["M9", 57.08, 39.48], ["M9", 57.08, 43.48], ["M9", 57.08, 47.48], ["M9", 57.08, 81.48], ["M9", 57.08, 85.48], ["M9", 57.08, 89.48], ["M9", 57.08, 93.48], ["M9", 57.08, 97.48], ["M9", 57.08, 131.48], ["M9", 57.08, 135.48], ["M9", 57.08, 139.48], ["M9", 57.08, 143.48], ["M9", 57.08, 147.48], ["M9", 57.08, 181.48], ["M9", 57.08, 185.48], ["M9", 57.08, 189.48], ["M9", 57.08, 193.48], ["M9", 57.08, 197.48], ["M9", 61.08, 31.48], ["M9", 61.08, 35.48], ["M9", 61.08, 39.48], ["M9", 61.08, 43.48], ["M9", 61.08, 47.48], ["M9", 61.08, 81.48], ["M9", 61.08, 85.48], ["M9", 61.08, 89.48], ["M9", 61.08, 93.48], ["M9", 61.08, 97.48], ["M9", 61.08, 131.48], ["M9", 61.08, 135.48], ["M9", 61.08, 139.48], ["M9", 61.08, 143.48], ["M9", 61.08, 147.48], ["M9", 61.08, 181.48], ["M9", 61.08, 185.48], ["M9", 61.08, 189.48], ["M9", 61.08, 193.48], ["M9", 61.08, 197.48], ["M9", 65.08, 31.48], ["M9", 65.08, 35.48], ["M9", 65.08, 39.48], ["M9", 65.08, 43.48], ["M9", 65.08, 47.48], ["M9", 65.08, 81.48], ["M9", 65.08, 85.48], ["M9", 65.08, 89.48], ["M9", 65.08, 93.48], ["M9", 65.08, 97.48], ["M9", 65.08, 131.48], ["M9", 65.08, 135.48], ["M9", 65.08, 139.48], ["M9", 65.08, 143.48], ["M9", 65.08, 147.48], ["M9", 65.08, 181.48], ["M9", 65.08, 185.48], ["M9", 65.08, 189.48], ["M9", 65.08, 193.48], ["M9", 65.08, 197.48], ["M9", 69.08, 31.48], ["M9", 69.08, 35.48], ["M9", 69.08, 39.48], ["M9", 69.08, 43.48], ["M9", 69.08, 47.48], ["M9", 69.08, 81.48], ["M9", 69.08, 85.48], ["M9", 69.08, 89.48], ["M9", 69.08, 93.48], ["M9", 69.08, 97.48], ["M9", 69.08, 131.48], ["M9", 69.08, 135.48], ["M9", 69.08, 139.48], ["M9", 69.08, 143.48], ["M9", 69.08, 147.48], ["M9", 69.08, 181.48], ["M9", 69.08, 185.48], ["M9", 69.08, 189.48], ["M9", 69.08, 193.48], ["M9", 69.08, 197.48], ["M9", 107.08, 31.48], ["M9", 107.08, 35.48], ["M9", 107.08, 39.48], ["M9", 107.08, 43.48], ["M9", 107.08, 47.48], ["M9", 107.08, 81.48], ["M9", 107.08, 85.48], ["M9", 107.08, 89.48], ["M9", 107.08, 93.48], ["M9", 107.08, 97.48], ["M9", 107.08, 131.48], ["M9", 107.08, 135.48], ["M9", 107.08, 139.48], ["M9", 107.08, 143.48], ["M9", 107.08, 147.48], ["M9", 107.08, 181.48], ["M9", 107.08, 185.48], ["M9", 107.08, 189.48], ["M9", 107.08, 193.48], ["M9", 107.08, 197.48], ["M9", 111.08, 31.48], ["M9", 111.08, 35.48], ["M9", 111.08, 39.48], ["M9", 111.08, 43.48], ["M9", 111.08, 47.48], ["M9", 111.08, 81.48], ["M9", 111.08, 85.48], ["M9", 111.08, 89.48], ["M9", 111.08, 93.48], ["M9", 111.08, 97.48], ["M9", 111.08, 131.48], ["M9", 111.08, 135.48], ["M9", 111.08, 139.48], ["M9", 111.08, 143.48], ["M9", 111.08, 147.48], ["M9", 111.08, 181.48], ["M9", 111.08, 185.48], ["M9", 111.08, 189.48], ["M9", 111.08, 193.48], ["M9", 111.08, 197.48], ["M9", 115.08, 31.48], ["M9", 115.08, 35.48], ["M9", 115.08, 39.48], ["M9", 115.08, 43.48], ["M9", 115.08, 47.48], ["M9", 115.08, 81.48], ["M9", 115.08, 85.48], ["M9", 115.08, 89.48], ["M9", 115.08, 93.48], ["M9", 115.08, 97.48], ["M9", 115.08, 131.48], ["M9", 115.08, 135.48], ["M9", 115.08, 139.48], ["M9", 115.08, 143.48], ["M9", 115.08, 147.48], ["M9", 115.08, 181.48], ["M9", 115.08, 185.48], ["M9", 115.08, 189.48], ["M9", 115.08, 193.48], ["M9", 115.08, 197.48], ["M9", 119.08, 31.48], ["M9", 119.08, 35.48], ["M9", 119.08, 39.48], ["M9", 119.08, 43.48], ["M9", 119.08, 47.48], ["M9", 119.08, 81.48], ["M9", 119.08, 85.48], ["M9", 119.08, 89.48], ["M9", 119.08, 93.48], ["M9", 119.08, 97.48], ["M9", 119.08, 131.48], ["M9", 119.08, 135.48], ["M9", 119.08, 139.48], ["M9", 119.08, 143.48], ["M9", 119.08, 147.48], ["M9", 119.08, 181.48], ["M9", 119.08, 185.48], ["M9", 119.08, 189.48], ["M9", 119.08, 193.48], ["M9", 119.08, 197.48], ["M9", 157.08, 31.48], ["M9", 157.08, 35.48], ["M9", 157.08, 39.48], ["M9", 157.08, 43.48], ["M9", 157.08, 47.48], ["M9", 157.08, 81.48], ["M9", 157.08, 85.48], ["M9", 157.08, 89.48], ["M9", 157.08, 93.48], ["M9", 157.08, 97.48], ["M9", 157.08, 131.48], ["M9", 157.08, 135.48], ["M9", 157.08, 139.48], ["M9", 157.08, 143.48], ["M9", 157.08, 147.48], ["M9", 157.08, 181.48], ["M9", 157.08, 185.48], ["M9", 157.08, 189.48], ["M9", 157.08, 193.48], ["M9", 157.08, 197.48], ["M9", 161.08, 31.48], ["M9", 161.08, 35.48], ["M9", 161.08, 39.48], ["M9", 161.08, 43.48], ["M9", 161.08, 47.48], ["M9", 161.08, 81.48], ["M9", 161.08, 85.48], ["M9", 161.08, 89.48], ["M9", 161.08, 93.48], ["M9", 161.08, 97.48], ["M9", 161.08, 131.48], ["M9", 161.08, 135.48], ["M9", 161.08, 139.48], ["M9", 161.08, 143.48], ["M9", 161.08, 147.48], ["M9", 161.08, 181.48], ["M9", 161.08, 185.48], ["M9", 161.08, 189.48], ["M9", 161.08, 193.48], ["M9", 161.08, 197.48], ["M9", 165.08, 31.48], ["M9", 165.08, 35.48], ["M9", 165.08, 39.48], ["M9", 165.08, 43.48], ["M9", 165.08, 47.48], ["M9", 165.08, 81.48], ["M9", 165.08, 85.48], ["M9", 165.08, 89.48], ["M9", 165.08, 93.48], ["M9", 165.08, 97.48], ["M9", 165.08, 131.48], ["M9", 165.08, 135.48], ["M9", 165.08, 139.48], ["M9", 165.08, 143.48], ["M9", 165.08, 147.48], ["M9", 165.08, 181.48], ["M9", 165.08, 185.48], ["M9", 165.08, 189.48], ["M9", 165.08, 193.48], ["M9", 165.08, 197.48], ["M9", 169.08, 31.48], ["M9", 169.08, 35.48], ["M9", 169.08, 39.48], ["M9", 169.08, 43.48], ["M9", 169.08, 47.48], ["M9", 169.08, 81.48], ["M9", 169.08, 85.48], ["M9", 169.08, 89.48], ["M9", 169.08, 93.48], ["M9", 169.08, 97.48], ["M9", 169.08, 131.48], ["M9", 169.08, 135.48], ["M9", 169.08, 139.48], ["M9", 169.08, 143.48], ["M9", 169.08, 147.48], ["M9", 169.08, 181.48], ["M9", 169.08, 185.48], ["M9", 169.08, 189.48], ["M9", 169.08, 193.48], ["M9", 169.08, 197.48], ["M9", 207.08, 31.48], ["M9", 207.08, 35.48], ["M9", 207.08, 39.48], ["M9", 207.08, 43.48], ["M9", 207.08, 47.48], ["M9", 207.08, 81.48], ["M9", 207.08, 85.48], ["M9", 207.08, 89.48], ["M9", 207.08, 93.48], ["M9", 207.08, 97.48], ["M9", 207.08, 131.48], ["M9", 207.08, 135.48], ["M9", 207.08, 139.48], ["M9", 207.08, 143.48], ["M9", 207.08, 147.48], ["M9", 207.08, 181.48], ["M9", 207.08, 185.48], ["M9", 207.08, 189.48], ["M9", 207.08, 193.48], ["M9", 207.08, 197.48], ["M9", 211.08, 31.48], ["M9", 211.08, 35.48], ["M9", 211.08, 39.48], ["M9", 211.08, 43.48], ["M9", 211.08, 47.48], ["M9", 211.08, 81.48], ["M9", 211.08, 85.48], ["M9", 211.08, 89.48], ["M9", 211.08, 93.48], ["M9", 211.08, 97.48], ["M9", 211.08, 131.48], ["M9", 211.08, 135.48], ["M9", 211.08, 139.48], ["M9", 211.08, 143.48], ["M9", 211.08, 147.48], ["M9", 211.08, 181.48], ["M9", 211.08, 185.48], ["M9", 211.08, 189.48], ["M9", 211.08, 193.48], ["M9", 211.08, 197.48], ["M9", 215.08, 31.48], ["M9", 215.08, 35.48], ["M9", 215.08, 39.48], ["M9", 215.08, 43.48], ["M9", 215.08, 47.48], ["M9", 215.08, 81.48], ["M9", 215.08, 85.48], ["M9", 215.08, 89.48], ["M9", 215.08, 93.48], ["M9", 215.08, 97.48], ["M9", 215.08, 131.48], ["M9", 215.08, 135.48], ["M9", 215.08, 139.48], ["M9", 215.08, 143.48], ["M9", 215.08, 147.48], ["M9", 215.08, 181.48], ["M9", 215.08, 185.48], ["M9", 215.08, 189.48], ["M9", 215.08, 193.48], ["M9", 215.08, 197.48], ["M9", 219.08, 31.48], ["M9", 219.08, 35.48], ["M9", 219.08, 39.48], ["M9", 219.08, 43.48], ["M9", 219.08, 47.48], ["M9", 219.08, 81.48], ["M9", 219.08, 85.48], ["M9", 219.08, 89.48], ["M9", 219.08, 93.48], ["M9", 219.08, 97.48], ["M9", 219.08, 131.48], ["M9", 219.08, 135.48], ["M9", 219.08, 139.48], ["M9", 219.08, 143.48], ["M9", 219.08, 147.48], ["M9", 219.08, 181.48], ["M9", 219.08, 185.48], ["M9", 219.08, 189.48], ["M9", 219.08, 193.48], ["M9", 219.08, 197.48], ["M9", 257.08, 31.48], ["M9", 257.08, 35.48], ["M9", 257.08, 39.48], ["M9", 257.08, 43.48], ["M9", 257.08, 47.48], ["M9", 257.08, 81.48], ["M9", 257.08, 85.48], ["M9", 257.08, 89.48], ["M9", 257.08, 93.48], ["M9", 257.08, 97.48], ["M9", 257.08, 131.48], ["M9", 257.08, 135.48], ["M9", 257.08, 139.48], ["M9", 257.08, 143.48], ["M9", 257.08, 147.48], ["M9", 257.08, 181.48], ["M9", 257.08, 185.48], ["M9", 257.08, 189.48], ["M9", 257.08, 193.48], ["M9", 257.08, 197.48], ["M9", 261.08, 31.48], ["M9", 261.08, 35.48], ["M9", 261.08, 39.48], ["M9", 261.08, 43.48], ["M9", 261.08, 47.48], ["M9", 261.08, 81.48], ["M9", 261.08, 85.48], ["M9", 261.08, 89.48], ["M9", 261.08, 93.48], ["M9", 261.08, 97.48], ["M9", 261.08, 131.48], ["M9", 261.08, 135.48], ["M9", 261.08, 139.48], ["M9", 261.08, 143.48], ["M9", 261.08, 147.48], ["M9", 261.08, 181.48], ["M9", 261.08, 185.48], ["M9", 261.08, 189.48], ["M9", 261.08, 193.48], ["M9", 261.08, 197.48], ["M9", 265.08, 31.48], ["M9", 265.08, 35.48], ["M9", 265.08, 39.48], ["M9", 265.08, 43.48], ["M9", 265.08, 47.48], ["M9", 265.08, 81.48], ["M9", 265.08, 85.48], ["M9", 265.08, 89.48], ["M9", 265.08, 93.48], ["M9", 265.08, 97.48], ["M9", 265.08, 131.48], ["M9", 265.08, 135.48], ["M9", 265.08, 139.48], ["M9", 265.08, 143.48], ["M9", 265.08, 147.48], ["M9", 265.08, 181.48], ["M9", 265.08, 185.48], ["M9", 265.08, 189.48], ["M9", 265.08, 193.48], ["M9", 265.08, 197.48], ["M9", 269.08, 31.48], ["M9", 269.08, 35.48], ["M9", 269.08, 39.48], ["M9", 269.08, 43.48], ["M9", 269.08, 47.48], ["M9", 269.08, 81.48], ["M9", 269.08, 85.48], ["M9", 269.08, 89.48], ["M9", 269.08, 93.48], ["M9", 269.08, 97.48], ["M9", 269.08, 131.48], ["M9", 269.08, 135.48], ["M9", 269.08, 139.48], ["M9", 269.08, 143.48], ["M9", 269.08, 147.48], ["M9", 269.08, 181.48], ["M9", 269.08, 185.48], ["M9", 269.08, 189.48], ["M9", 269.08, 193.48], ["M9", 269.08, 197.48], ["M9", 307.08, 31.48], ["M9", 307.08, 35.48], ["M9", 307.08, 39.48], ["M9", 307.08, 43.48], ["M9", 307.08, 47.48], ["M9", 307.08, 81.48], ["M9", 307.08, 85.48], ["M9", 307.08, 89.48], ["M9", 307.08, 93.48], ["M9", 307.08, 97.48], ["M9", 307.08, 131.48], ["M9", 307.08, 135.48], ["M9", 307.08, 139.48], ["M9", 307.08, 143.48], ["M9", 307.08, 147.48], ["M9", 307.08, 181.48], ["M9", 307.08, 185.48], ["M9", 307.08, 189.48], ["M9", 307.08, 193.48], ["M9", 307.08, 197.48], ["M9", 311.08, 31.48], ["M9", 311.08, 35.48], ["M9", 311.08, 39.48], ["M9", 311.08, 43.48], ["M9", 311.08, 47.48], ["M9", 311.08, 81.48], ["M9", 311.08, 85.48], ["M9", 311.08, 89.48], ["M9", 311.08, 93.48], ["M9", 311.08, 97.48], ["M9", 311.08, 131.48], ["M9", 311.08, 135.48], ["M9", 311.08, 139.48], ["M9", 311.08, 143.48], ["M9", 311.08, 147.48], ["M9", 311.08, 181.48], ["M9", 311.08, 185.48], ["M9", 311.08, 189.48], ["M9", 311.08, 193.48], ["M9", 311.08, 197.48], ["M9", 315.08, 31.48], ["M9", 315.08, 35.48], ["M9", 315.08, 39.48], ["M9", 315.08, 43.48], ["M9", 315.08, 47.48], ["M9", 315.08, 81.48], ["M9", 315.08, 85.48], ["M9", 315.08, 89.48], ["M9", 315.08, 93.48], ["M9", 315.08, 97.48], ["M9", 315.08, 131.48], ["M9", 315.08, 135.48], ["M9", 315.08, 139.48], ["M9", 315.08, 143.48], ["M9", 315.08, 147.48], ["M9", 315.08, 181.48], ["M9", 315.08, 185.48], ["M9", 315.08, 189.48], ["M9", 315.08, 193.48], ["M9", 315.08, 197.48], ["M9", 319.08, 31.48], ["M9", 319.08, 35.48], ["M9", 319.08, 39.48], ["M9", 319.08, 43.48], ["M9", 319.08, 47.48], ["M9", 319.08, 81.48], ["M9", 319.08, 85.48], ["M9", 319.08, 89.48], ["M9", 319.08, 93.48], ["M9", 319.08, 97.48], ["M9", 319.08, 131.48], ["M9", 319.08, 135.48], ["M9", 319.08, 139.48], ["M9", 319.08, 143.48], ["M9", 319.08, 147.48], ["M9", 319.08, 181.48], ["M9", 319.08, 185.48], ["M9", 319.08, 189.48], ["M9", 319.08, 193.48], ["M9", 319.08, 197.48], ["M9", 357.08, 31.48], ["M9", 357.08, 35.48], ["M9", 357.08, 39.48], ["M9", 357.08, 43.48], ["M9", 357.08, 47.48], ["M9", 357.08, 81.48], ["M9", 357.08, 85.48], ["M9", 357.08, 89.48], ["M9", 357.08, 93.48], ["M9", 357.08, 97.48], ["M9", 357.08, 131.48], ["M9", 357.08, 135.48], ["M9", 357.08, 139.48], ["M9", 357.08, 143.48], ["M9", 357.08, 147.48], ["M9", 357.08, 181.48], ["M9", 357.08, 185.48], ["M9", 357.08, 189.48], ["M9", 357.08, 193.48], ["M9", 357.08, 197.48], ["M9", 361.08, 31.48], ["M9", 361.08, 35.48], ["M9", 361.08, 39.48], ["M9", 361.08, 43.48], ["M9", 361.08, 47.48], ["M9", 361.08, 81.48], ["M9", 361.08, 85.48], ["M9", 361.08, 89.48], ["M9", 361.08, 93.48], ["M9", 361.08, 97.48], ["M9", 361.08, 131.48], ["M9", 361.08, 135.48], ["M9", 361.08, 139.48], ["M9", 361.08, 143.48], ["M9", 361.08, 147.48], ["M9", 361.08, 181.48], ["M9", 361.08, 185.48], ["M9", 361.08, 189.48], ["M9", 361.08, 193.48], ["M9", 361.08, 197.48], ["M9", 365.08, 31.48], ["M9", 365.08, 35.48], ["M9", 365.08, 39.48], ["M9", 365.08, 43.48], ["M9", 365.08, 47.48], ["M9", 365.08, 81.48], ["M9", 365.08, 85.48], ["M9", 365.08, 89.48], ["M9", 365.08, 93.48], ["M9", 365.08, 97.48], ["M9", 365.08, 131.48], ["M9", 365.08, 135.48], ["M9", 365.08, 139.48], ["M9", 365.08, 143.48], ["M9", 365.08, 147.48], ["M9", 365.08, 181.48], ["M9", 365.08, 185.48], ["M9", 365.08, 189.48], ["M9", 365.08, 193.48], ["M9", 365.08, 197.48], ["M9", 369.08, 31.48], ["M9", 369.08, 35.48], ["M9", 369.08, 39.48], ["M9", 369.08, 43.48], ["M9", 369.08, 47.48], ["M9", 369.08, 81.48], ["M9", 369.08, 85.48], ["M9", 369.08, 89.48], ["M9", 369.08, 93.48], ["M9", 369.08, 97.48], ["M9", 369.08, 131.48], ["M9", 369.08, 135.48], ["M9", 369.08, 139.48], ["M9", 369.08, 143.48], ["M9", 369.08, 147.48], ["M9", 369.08, 181.48], ["M9", 369.08, 185.48], ["M9", 369.08, 189.48], ["M9", 369.08, 193.48], ["M9", 369.08, 197.48], ["M9", 407.08, 31.48], ["M9", 407.08, 35.48], ["M9", 407.08, 39.48], ["M9", 407.08, 43.48], ["M9", 407.08, 47.48], ["M9", 407.08, 81.48], ["M9", 407.08, 85.48], ["M9", 407.08, 89.48], ["M9", 407.08, 93.48], ["M9", 407.08, 97.48], ["M9", 407.08, 131.48], ["M9", 407.08, 135.48], ["M9", 407.08, 139.48], ["M9", 407.08, 143.48], ["M9", 407.08, 147.48], ["M9", 407.08, 181.48], ["M9", 407.08, 185.48], ["M9", 407.08, 189.48], ["M9", 407.08, 193.48], ["M9", 407.08, 197.48], ["M9", 411.08, 31.48], ["M9", 411.08, 35.48], ["M9", 411.08, 39.48], ["M9", 411.08, 43.48], ["M9", 411.08, 47.48], ["M9", 411.08, 81.48], ["M9", 411.08, 85.48], ["M9", 411.08, 89.48], ["M9", 411.08, 93.48], ["M9", 411.08, 97.48], ["M9", 411.08, 131.48], ["M9", 411.08, 135.48], ["M9", 411.08, 139.48], ["M9", 411.08, 143.48], ["M9", 411.08, 147.48], ["M9", 411.08, 181.48], ["M9", 411.08, 185.48], ["M9", 411.08, 189.48], ["M9", 411.08, 193.48], ["M9", 411.08, 197.48], ["M9", 415.08, 31.48], ["M9", 415.08, 35.48], ["M9", 415.08, 39.48], ["M9", 415.08, 43.48], ["M9", 415.08, 47.48], ["M9", 415.08, 81.48], ["M9", 415.08, 85.48], ["M9", 415.08, 89.48], ["M9", 415.08, 93.48], ["M9", 415.08, 97.48], ["M9", 415.08, 131.48], ["M9", 415.08, 135.48], ["M9", 415.08, 139.48], ["M9", 415.08, 143.48], ["M9", 415.08, 147.48], ["M9", 415.08, 181.48], ["M9", 415.08, 185.48], ["M9", 415.08, 189.48], ["M9", 415.08, 193.48], ["M9", 415.08, 197.48], ["M9", 419.08, 31.48], ["M9", 419.08, 35.48], ["M9", 419.08, 39.48], ["M9", 419.08, 43.48], ["M9", 419.08, 47.48], ["M9", 419.08, 81.48], ["M9", 419.08, 85.48], ["M9", 419.08, 89.48], ["M9", 419.08, 93.48], ["M9", 419.08, 97.48], ["M9", 419.08, 131.48], ["M9", 419.08, 135.48], ["M9", 419.08, 139.48], ["M9", 419.08, 143.48], ["M9", 419.08, 147.48], ["M9", 419.08, 181.48], ["M9", 419.08, 185.48], ["M9", 419.08, 189.48], ["M9", 419.08, 193.48], ["M9", 419.08, 197.48]]
