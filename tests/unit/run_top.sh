#!/bin/sh
# Builds and runs the top's unit testbenches (APB crossing, monitors) with Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/unit"
mkdir -p "$out"
cd "$out"
status=0

verilator --binary --timing -Wno-fatal -j 2 --top-module svr_top_apb_tb -Mdir apb \
  "$root/rtl/svr_pkg.sv" "$root/rtl/svr_sync.sv" "$root/rtl/svr_reset_sync.sv" \
  "$root/rtl/svr_top_apb.sv" "$root/rtl/svr_top_regs.sv" \
  "$root/tests/unit/top/svr_top_apb_tb.sv" -o svr_top_apb_tb > apb.log 2>&1 || { tail -20 apb.log; exit 1; }
./apb/svr_top_apb_tb | tee apb_run.log
grep -q "^BENCH PASS" apb_run.log || status=1

verilator --binary --timing -Wno-fatal -j 2 --top-module svr_top_monitor_tb -Mdir monitor \
  "$root/rtl/svr_pkg.sv" "$root/tests/unit/top/ICGx2_ASAP7_75t_L.sv" "$root/rtl/svr_icg.sv" \
  "$root/rtl/svr_top_monitor.sv" \
  "$root/tests/unit/top/svr_top_monitor_tb.sv" -o svr_top_monitor_tb > monitor.log 2>&1 || { tail -20 monitor.log; exit 1; }
./monitor/svr_top_monitor_tb | tee monitor_run.log
grep -q "^BENCH PASS" monitor_run.log || status=1

exit $status
