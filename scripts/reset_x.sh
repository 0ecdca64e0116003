#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "reset_x: FAIL: $1"
  exit 1
}

# REVISION
# The derivative at M = 3 reads its own design description, which names the
# package that the build generates in place of rtl/svr_pkg.sv.
revision=a
if [ "${1:-}" = --revision ]; then
  [ $# -ge 2 ] || fail "--revision needs a or m3"
  revision=$2
  shift 2
fi
case $revision in
  a) design=designs/svr_slice.json build=${RESET_X_BUILD:-$root/build/resetx} ;;
  m3) design=designs/svr_slice_m3.json build=${RESET_X_BUILD:-$root/build/resetx_m3} ;;
  *) fail "revision $revision is neither a nor m3" ;;
esac
mkdir -p "$build"

# SOURCES
# The RTL list is taken from the design description, in its order. A file given as an
# argument takes the place of the RTL file of the same name.
python3 - "$design" > "$build/sources.txt" <<'EOF' || fail "no RTL list from $design"
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
sources = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{pattern} matches no file")
    sources += [path for path in matches if path not in sources]
print("\n".join(sources))
EOF
mapfile -t rtl < "$build/sources.txt"
if [ $revision = m3 ]; then
  package=$(grep "/svr_pkg.sv$" "$build/sources.txt") || fail "$design names no svr_pkg.sv"
  grep -q -E "^\s*localparam\s+int\s+M\s*=\s*3\s*;" "$package" || fail "$package does not set M = 3"
  echo "reset_x: derivative at M = 3, RTL from $design with $package"
fi

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  name=$(basename "$replacement")
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$name" ]; then
      echo "reset_x: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "$name replaces no RTL file"
done

# COMPILE
# The bench goes first, so that its timescale holds for the RTL files after it. Icarus 12
# stops on the RTL's constant functions, so the version is printed with the result.
echo "reset_x: $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -s svr_slice_reset_tb -o "$build/svr_slice_reset_tb.vvp" \
  tests/reset/svr_slice_reset_tb.sv tests/reset/icg_model.v rtl/macros/fakeregfile_*.sv "${rtl[@]}" \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$build/compile.log" | tail -20; fail "Icarus did not compile the bench"; }

# RUN
status=0
timeout 600 vvp -n "$build/svr_slice_reset_tb.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ $status = 0 ] || fail "simulation ended with status $status"
if grep -q -E "^(ERROR|FATAL|WARNING)" "$build/run.log"; then
  fail "the simulation reported an error"
fi

# RESULTS
# Control outputs of the slice pins, and out_data, which must read 0 while rst_n is low.
checked_outputs="out_valid out_start pready pslverr scan_out out_data_in_reset"
for output in $checked_outputs; do
  grep -q -E "^checked $output [1-9][0-9]* samples, 0 bad$" "$build/run.log" \
    || fail "$output was not checked or was unknown"
done
grep -q "^RESET X PASS$" "$build/run.log" || fail "no pass line from the bench"
echo "reset_x: PASS"
