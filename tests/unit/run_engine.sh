#!/bin/sh
# SVR_PKG may name a copy of svr_pkg.sv with another M, and ENGINE_BUILD another output folder.
set -e
cd "$(dirname "$0")/../.."
out=${ENGINE_BUILD:-build/engine/unit}
pkg=${SVR_PKG:-rtl/svr_pkg.sv}
mkdir -p "$out"
python3 tests/unit/engine/make_vectors.py --pkg "$pkg" --out "$out" "$@"
verilator --binary --timing -j 2 -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --assert \
  --top-module svr_bin_engine_tb -Mdir "$out/obj" -o engine_tb \
  "$pkg" rtl/svr_fft_stage.sv rtl/svr_twiddle_*.sv rtl/svr_fft32.sv \
  rtl/svr_fft_split.sv rtl/svr_ifft_pre.sv rtl/macros/fakeregfile_32x46.sv \
  rtl/macros/fakeregfile_64x64.sv rtl/svr_rf_32x46.sv rtl/svr_rf_64x64.sv \
  rtl/svr_engine_event.sv rtl/svr_engine_cmul.sv rtl/svr_engine_slicer.sv rtl/svr_engine_mac.sv \
  rtl/svr_engine_weights.sv rtl/svr_engine_xform.sv rtl/svr_bin_engine.sv \
  tests/unit/engine/svr_bin_engine_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/engine_tb" +dir="$out" +cycles="$(cat "$out/length.txt")" > "$out/run.log" 2>&1 || status=$?
tail -5 "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log" && [ -z "$status" ]
