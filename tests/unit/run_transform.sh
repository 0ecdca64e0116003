#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRANSFORM_BUILD:-$root/build/transform}
seeds=${TRANSFORM_SEEDS:-1 2 3}
cd "$root"
mkdir -p "$build"

# The arithmetic modules are taken by pattern, as the partition's synthesis takes them.
sources="$(ls rtl/svr_twiddle_*.sv rtl/svr_fft*.sv) rtl/macros/fakeregfile_128x64.sv
  rtl/macros/fakeregfile_64x64.sv rtl/svr_rf_128x64.sv rtl/svr_rf_64x64.sv $(ls rtl/svr_xform_*.sv)
  rtl/svr_transform.sv"

# LINT
verilator --lint-only -Wall tests/unit/transform/lint.vlt rtl/svr_pkg.sv $sources \
  --top-module svr_transform

# BENCHES
# M = 2 is built from a copy of the package with only M changed.
failed=0
for m in 3 2; do
  work="$build/m$m"
  mkdir -p "$work"
  sed -E "s/localparam int M = [0-9]+;/localparam int M = $m;/" rtl/svr_pkg.sv > "$work/svr_pkg.sv"
  grep -q "localparam int M = $m;" "$work/svr_pkg.sv"
  verilator --binary --assert -Wno-fatal --top-module tb_svr_transform -Mdir "$work/obj" \
    "$work/svr_pkg.sv" $sources tests/unit/transform/tb_svr_transform.sv > "$work/build.log" 2>&1
  for run in $(for seed in $seeds; do echo random.$seed full_rate.$seed reset.$seed; done); do
    profile=${run%.*}
    case="$work/$run"
    rm -rf "$case"
    python3 tests/unit/transform/transform_vectors.py gen "$case" --pkg "$work/svr_pkg.sv" \
      --seed "${run#*.}" --profile "$profile"
    if ! "$work/obj/Vtb_svr_transform" +folder="$case" > "$case/sim.log" 2>&1; then
      echo "FAIL: M = $m $run: simulation stopped"
      tail -5 "$case/sim.log"
      failed=1
      continue
    fi
    if ! python3 tests/unit/transform/transform_vectors.py check "$case" > "$case/check.log"; then
      failed=1
    fi
    sed "s/^/M = $m $run: /" "$case/check.log"
  done
done
# FOUR-STATE RUN
# Icarus starts every flop and array word at x, so a control output that a reset misses shows up.
work="$build/m3"
iverilog -g2012 -o "$work/icarus.vvp" -s tb_svr_transform "$work/svr_pkg.sv" $sources \
  tests/unit/transform/tb_svr_transform.sv > "$work/icarus.build.log" 2>&1
for run in random.1 reset.1; do
  case="$work/$run"
  vvp -n "$work/icarus.vvp" +folder="$case" > "$case/icarus.log" 2>&1
  if ! python3 tests/unit/transform/transform_vectors.py check "$case" > "$case/icarus.check.log"; then
    failed=1
  fi
  sed "s/^/M = 3 $run four-state: /" "$case/icarus.check.log"
done

exit $failed
