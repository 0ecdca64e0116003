`verilator_config
lint_off -rule UNUSEDPARAM -file "*/svr_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/svr_fft32.sv" -match "*LATENCY*"
lint_off -rule UNUSEDPARAM -file "*/svr_fft_split.sv" -match "*LATENCY*"
