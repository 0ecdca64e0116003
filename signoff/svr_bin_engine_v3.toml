include = ["signoff/svr_bin_engine_v3.limits.toml", "signoff/svr_bin_engine_v3.coverage.toml"]
design = "designs/svr_bin_engine_v3.json"

[vars]
results = "build/v3/svr_bin_engine/results/asap7/svr_bin_engine/base"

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

# MODES
# Release 3.0 is built on stepping B's rules, which the second file sets over the base constraints.
[[mode]]
name = "func"
sdc = ["constraints/svr_bin_engine.sdc", "constraints/stepping_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_bin_engine.sdc", "constraints/stepping_b.sdc"]

# PORT BUDGETS
# Every port is registered at the pin, and the budgets count from the partition's
# own mean register arrival: an input keeps 150 ps for the wire and setup inside,
# an output 170 ps for clock to output and the wire. The top gets the rest. Shift
# keeps the same figures, as the slice's own port limits do. On the hold side an
# output holds for 30 ps after the mean arrival, which every input may count on.
[[timing.port]]
name = "*"
input_ns = [0.030, 0.791]
output_ns = [-0.030, 0.771]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
