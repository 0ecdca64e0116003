#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRANSFORM_BUILD:-$root/build/transform}
seed=${TRANSFORM_SEED:-1}
cd "$root"
mkdir -p "$build"

sources="rtl/svr_twiddle_rom.sv rtl/svr_twiddle_mult.sv rtl/svr_fft_stage.sv rtl/svr_fft32.sv
  rtl/svr_fft_split.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv
  rtl/svr_rf_128x64.sv rtl/svr_rf_64x64.sv rtl/svr_xform_frame.sv rtl/svr_xform_feed.sv
  rtl/svr_xform_store.sv rtl/svr_xform_split.sv rtl/svr_xform_bcast.sv rtl/svr_transform.sv"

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
  for profile in random full_rate reset; do
    case="$work/$profile"
    rm -rf "$case"
    python3 tests/unit/transform/transform_vectors.py gen "$case" --pkg "$work/svr_pkg.sv" \
      --seed "$seed" --profile "$profile"
    if ! "$work/obj/Vtb_svr_transform" +folder="$case" > "$case/sim.log" 2>&1; then
      echo "FAIL: M = $m $profile: simulation stopped"
      tail -5 "$case/sim.log"
      failed=1
      continue
    fi
    if ! python3 tests/unit/transform/transform_vectors.py check "$case" > "$case/check.log"; then
      failed=1
    fi
    sed "s/^/M = $m $profile: /" "$case/check.log"
  done
done
exit $failed
