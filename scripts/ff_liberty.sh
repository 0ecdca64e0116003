#!/bin/bash
set -u
usage="usage: scripts/ff_liberty.sh OUT [LEVEL]...
Times each partition's routed database in mode func at FF with sign-off's FF
parasitics, once for each Liberty set: the flow's fast corner alone (flow),
sign-off's FF files (signoff), and the flow's two corners in one session,
read at the fast one (flow_corners). Then replays the flow's final report
(its two corners, its own SDC and SPEF, the SPEF read once: flow_report) and
the same with the SPEF read for each corner (flow_report_corners)."
[ $# -ge 1 ] || { echo "$usage" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
shift
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(svr_bin_engine svr_transform)
cd "$root"

# Endpoint slacks of set B against set A (ps). A path from or to a port moves
# with the register that at_mean_arrival picks, so those are counted apart.
compare() {
  local level=$1 first=$2 second=$3 side=$4
  awk -F'\t' -v label="$level $second-$first $side" '
    NR == FNR { base[$1] = $3; count++; next }
    !($1 in base) { missing++; next }
    {
      seen++
      delta = $3 - base[$1]
      if (delta < 0.05 && delta > -0.05) next
      if ($1 !~ /\// || $2 !~ /\//) { ports++; next }
      registers++
      if (lowest == "" || base[$1] < lowest) { lowest = base[$1]; lowest_at = $1 }
      if (delta * delta > largest * largest) { largest = delta; largest_at = $1 }
    }
    END {
      if (count == 0 || seen != count) missing += count - seen
      printf "%-38s %6d %4d %6d %6d %8.2f %-40s %8s %s\n", label, count, missing, ports, registers,
        largest, largest_at, lowest, lowest_at
    }' "$out/$level/$first/endpoints_$side.tsv" "$out/$level/$second/endpoints_$side.tsv" >>"$changes"
}

status=0
mkdir -p "$out"
changes=$out/endpoints.txt
printf "%-38s %6s %4s %6s %6s %8s %-40s %8s %s\n" "level sets side" ends lost ports regs largest "at" lowest "at" >"$changes"
table=$out/summary.txt
printf "%-15s %-20s %6s %5s %6s %7s %-44s %s\n" level set sta1111 other hold setup "hold path" "worst slew pin" >"$table"

for level in "${levels[@]}"; do
  flow_log=build/$level/logs/asap7/$level/base/6_report.log
  signoff_tcl=build/signoff/$level/timing/func/FF/sta.tcl
  for file in "$flow_log" "$signoff_tcl"; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
  done

  # Liberty lists, as each tool printed or wrote them
  flow_fast=$(sed -n 's/^read_liberty -corner fast //p' "$flow_log")
  flow_slow=$(sed -n 's/^read_liberty -corner slow //p' "$flow_log")
  signoff_ff=$(grep '^set ::so::libs ' "$signoff_tcl" | grep -o '"[^"]*"' | tr -d '"')
  for list in flow_fast flow_slow signoff_ff; do
    [ -n "${!list}" ] || { echo "FAIL: no Liberty list $list for $level"; exit 1; }
  done

  results=build/$level/results/asap7/$level/base
  for set in flow signoff flow_corners flow_report flow_report_corners; do
    run=$out/$level/$set
    rm -rf "$run"
    mkdir -p "$run"
    fast=$flow_fast slow=$flow_slow spef=build/signoff/$level/parasitics/FF.spef sdc="" once=0
    case $set in
      flow) slow="" ;;
      signoff) fast=$signoff_ff slow="" ;;
      flow_report) spef=$results/6_final.spef sdc=$results/6_1_fill.sdc once=1 ;;
      flow_report_corners) spef=$results/6_final.spef sdc=$results/6_1_fill.sdc ;;
    esac
    echo "ff_liberty: $level $set, log in $run/sta.log"
    FF_ROOT=$root FF_LEVEL=$level FF_OUT=$run FF_ODB=$results/6_final.odb \
      FF_SPEF=$spef FF_SDC=$sdc FF_SPEF_ONCE=$once FF_FAST_LIBS="$fast" FF_SLOW_LIBS="$slow" \
      timeout 3600 openroad -no_splash -no_init -threads 3 -exit scripts/ff_liberty.tcl >"$run/sta.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^SESSION DONE" "$run/sta.log"; then
      echo "FAIL: $level $set"
      tail -n 5 "$run/sta.log"
      status=1
      continue
    fi

    # Warnings while the Liberty was read
    libraries=$(sed '/^LIBERTY READ/q' "$run/sta.log")
    sta1111=$(grep -c "STA-1111" <<<"$libraries")
    other=$(grep "WARNING" <<<"$libraries" | grep -vc "STA-1111")
    value() { sed -n "s/^$1 //p" "$run/summary.txt"; }
    printf "%-15s %-20s %6s %5s %6s %7s %-44s %s\n" "$level" "$set" "$sta1111" "$other" "$(value hold)" "$(value setup)" \
      "$(value hold_from) -> $(value hold_to)" "$(value slew_pin) $(value slew)/$(value slew_limit)" >>"$table"
  done

  for side in min max; do
    compare $level signoff flow $side
    compare $level signoff flow_corners $side
  done

  # The flow's own fast-corner hold, from its final report
  report=build/$level/reports/asap7/$level/base/6_finish.rpt
  hold=$(awk '/^finish report_checks -path_delay min$/ { on = 1 } on && /Corner: fast/ { fast = 1 }
    on && fast && / slack / { print $1; exit }' "$report")
  [ -n "$hold" ] || { echo "FAIL: no fast-corner hold in $report"; exit 1; }
  printf "%-15s %-20s %6s %5s %6s %7s %-44s %s\n" "$level" "flow report" - - "$hold" - "($report)" - >>"$table"

  # Sign-off's own reading of the same database
  facts=build/signoff/$level/timing/func/FF/sta.tsv
  hold=$(awk -F'\t' '$1 == "worst" && $2 == "min" { printf "%.2f", $3 * 1000 }' "$facts")
  setup=$(awk -F'\t' '$1 == "worst" && $2 == "max" { printf "%.2f", $3 * 1000 }' "$facts")
  [ -n "$hold" ] && [ -n "$setup" ] || { echo "FAIL: no worst slack in $facts"; exit 1; }
  slew=$(awk '/^-+$/ { getline; print $1, $3 * 1000 "/" $2 * 1000; exit }' build/signoff/$level/timing/func/FF/max_slew.rpt)
  printf "%-15s %-20s %6s %5s %6s %7s %-44s %s\n" "$level" "signoff run" - - "$hold" "$setup" "(build/signoff/$level)" "$slew" >>"$table"
done

cat "$table" "$changes"
exit $status
