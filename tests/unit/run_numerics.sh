#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top_build=${NUMERICS_BUILD:-$root/build/numerics}
cd "$root"

common="rtl/svr_pkg.sv rtl/svr_twiddle_rom.sv rtl/svr_twiddle_mult.sv"
fft_files="$common rtl/svr_twiddle_eighth.sv rtl/svr_fft_stage.sv rtl/svr_fft32.sv"

failed=0
run() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    grep "^PASS" "$build/$name.log"
  else
    grep -E "MISMATCH|FAIL|Error" "$build/$name.log" || echo "FAIL: $name gave no verdict"
    failed=1
  fi
}

# The units are built with two twiddle product stages and with three, since the partitions use both.
for stages in 2 3; do
  build=$top_build/stages$stages
  mkdir -p "$build"
  echo "MULT_STAGES $stages"

  # RTL LINT
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GMULT_STAGES=$stages $fft_files
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GMULT_STAGES=$stages $common rtl/svr_fft_split.sv
  verilator --lint-only --quiet -Wall -Wno-UNUSEDPARAM -GMULT_STAGES=$stages $common rtl/svr_ifft_pre.sv

  # VECTORS
  # The folder is rebuilt on every run, so that a stale set never hides a change of the model.
  if [ "${NUMERICS_KEEP_VECTORS:-0}" != 1 ]; then
    rm -rf "$build/vectors"
    python3 tests/unit/numerics_vectors.py "$build/vectors" --seed "${NUMERICS_SEED:-1}" --mult-stages $stages
  fi

  # BUILD
  verilator --binary --top-module tb_svr_fft32 -Mdir "$build/fft32" -GMULT_STAGES=$stages \
    $fft_files tests/unit/tb_svr_fft32.sv > "$build/fft32.build.log"
  verilator --binary --top-module tb_svr_fft_split -Mdir "$build/split_spec" -GERROR=0 -GMULT_STAGES=$stages \
    $common rtl/svr_fft_split.sv tests/unit/tb_svr_fft_split.sv > "$build/split_spec.build.log"
  verilator --binary --top-module tb_svr_fft_split -Mdir "$build/split_espec" -GERROR=1 -GMULT_STAGES=$stages \
    $common rtl/svr_fft_split.sv tests/unit/tb_svr_fft_split.sv > "$build/split_espec.build.log"
  verilator --binary --top-module tb_svr_ifft_pre -Mdir "$build/ifft_pre" -GMULT_STAGES=$stages \
    $common rtl/svr_ifft_pre.sv tests/unit/tb_svr_ifft_pre.sv > "$build/ifft_pre.build.log"

  # RUN
  run fft32 "$build/fft32/Vtb_svr_fft32" +vectors="$build/vectors"
  run split_spec "$build/split_spec/Vtb_svr_fft_split" +vectors="$build/vectors/split_spec"
  run split_espec "$build/split_espec/Vtb_svr_fft_split" +vectors="$build/vectors/split_espec"
  run ifft_pre "$build/ifft_pre/Vtb_svr_ifft_pre" +vectors="$build/vectors/ifft_pre"

  # FOUR-STATE RUNS
  # Icarus keeps X, so an output that is unknown after reset or while valid fails here too.
  iverilog -g2012 -Ptb_svr_fft32.MULT_STAGES=$stages -o "$build/fft32.vvp" $fft_files \
    tests/unit/tb_svr_fft32.sv 2> "$build/fft32.iverilog.log"
  iverilog -g2012 -Ptb_svr_fft_split.MULT_STAGES=$stages -o "$build/split_spec.vvp" $common \
    rtl/svr_fft_split.sv tests/unit/tb_svr_fft_split.sv
  iverilog -g2012 -Ptb_svr_fft_split.ERROR=1 -Ptb_svr_fft_split.MULT_STAGES=$stages -o "$build/split_espec.vvp" \
    $common rtl/svr_fft_split.sv tests/unit/tb_svr_fft_split.sv
  iverilog -g2012 -Ptb_svr_ifft_pre.MULT_STAGES=$stages -o "$build/ifft_pre.vvp" $common rtl/svr_ifft_pre.sv \
    tests/unit/tb_svr_ifft_pre.sv
  run fft32_icarus vvp -n "$build/fft32.vvp" +vectors="$build/vectors"
  run split_spec_icarus vvp -n "$build/split_spec.vvp" +vectors="$build/vectors/split_spec"
  run split_espec_icarus vvp -n "$build/split_espec.vvp" +vectors="$build/vectors/split_espec"
  run ifft_pre_icarus vvp -n "$build/ifft_pre.vvp" +vectors="$build/vectors/ifft_pre"
done
exit $failed
