include = ["signoff/svr_slice_v3.limits.toml", "signoff/svr_slice_v3.coverage.toml"]
design = "designs/svr_slice_v3.json"
patience = 3

[vars]
results = "build/v3/svr_slice/results/asap7/svr_slice/base"
engine_views = "build/v3/svr_bin_engine/views"
transform_views = "build/v3/svr_transform/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
# Release 3.0's partitions, each judged by its own run, whose GDS the levels
# check compares: the partition's 6_final.gds, as in release 2.0's
# configuration. Each timing view is written in a session with one corner,
# from an SDC without a driving cell.
[[macro]]
name = "svr_bin_engine"
lef = "$engine_views/svr_bin_engine.lef"
gds = "build/v3/svr_bin_engine/results/asap7/svr_bin_engine/base/6_final.gds"
lib = { slow = "$engine_views/svr_bin_engine_slow.lib", typical = "$engine_views/svr_bin_engine_typical.lib", fast = "$engine_views/svr_bin_engine_fast.lib" }
report = "build/signoff/svr_bin_engine_v3/report.json"

[[macro]]
name = "svr_transform"
lef = "$transform_views/svr_transform.lef"
gds = "build/v3/svr_transform/results/asap7/svr_transform/base/6_final.gds"
lib = { slow = "$transform_views/svr_transform_slow.lib", typical = "$transform_views/svr_transform_typical.lib", fast = "$transform_views/svr_transform_fast.lib" }
report = "build/signoff/svr_transform_v3/report.json"

# MODES
# Release 3.0 is built on stepping B's rules, which the second file sets over the base constraints.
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

# OUTLINE AND POWER
# Release 3.0's outline is fixed at its freeze from the new partition shapes,
# and then joins the specification's limits as a goal on die_area_um2. The bump
# sources of [power] are written by scripts/bump_sources.py on that outline, so
# this file has none until then.
