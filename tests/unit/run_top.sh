#!/bin/sh
# Builds and runs the top's APB crossing testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/unit"
mkdir -p "$out"
cd "$out"
verilator --binary --timing -Wno-fatal -j 2 --top-module svr_top_apb_tb \
  "$root/rtl/svr_pkg.sv" "$root/rtl/svr_sync.sv" "$root/rtl/svr_reset_sync.sv" \
  "$root/rtl/svr_top_apb.sv" "$root/rtl/svr_top_regs.sv" \
  "$root/tests/unit/top/svr_top_apb_tb.sv" -o svr_top_apb_tb > build.log 2>&1 || { tail -20 build.log; exit 1; }
./obj_dir/svr_top_apb_tb | tee run.log
grep -q "^BENCH PASS" run.log
