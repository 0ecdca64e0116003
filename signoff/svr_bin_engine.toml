include = "signoff/svr_bin_engine.limits.toml"
design = "designs/svr_bin_engine.json"

[vars]
results = "build/svr_bin_engine/results/asap7/svr_bin_engine/base"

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
[[mode]]
name = "func"
sdc = ["constraints/svr_bin_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_bin_engine.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
