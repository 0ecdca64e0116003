include = "signoff/svr_transform.limits.toml"
design = "designs/svr_transform.json"

[vars]
results = "build/svr_transform/results/asap7/svr_transform/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# ARRAYS
# The kit's models of these register files lack the LEF's pins, so the project's own stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/svr_transform.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svr_transform.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
