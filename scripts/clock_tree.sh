#!/bin/bash
set -u
usage="usage: scripts/clock_tree.sh [--revision a|b|m3] [--level svr_slice|svr_transform|svr_bin_engine]
  [--mode func|shift]... [--corner SS|TT|FF]... [--out DIR] [--netlist LEVEL=FILE]... [--spef LEVEL=FILE]...
  [--shift-sdc FILE]... [--max-insertion PS] [--max-skew PS] [--max-slew PS] [--unannotated N] [--timeout SECONDS]
A SPEF name may hold %c for the corner. Inputs default to each level's sign-off outputs
of the revision (build/signoff/LEVEL, LEVEL_b or LEVEL_m3). The slice's shift mode reads
each --shift-sdc file after the slice's own SDC, and revisions b and m3 read
constraints/stepping_b.sdc after the level's own SDC and those."
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

revision=a
level=svr_slice
modes=()
corners=()
out=""
shift_sdc=""
declare -A netlist spef
insertion=""
skew=""
slew=80
export STA_UNANNOTATED=0
timeout=3600

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "$usage" >&2
    exit 2
  fi
  case $1 in
    --revision) revision=$2 ;;
    --level) level=$2 ;;
    --mode) modes+=("$2") ;;
    --corner) corners+=("$2") ;;
    --out) out=$2 ;;
    --netlist) netlist[${2%%=*}]=${2#*=} ;;
    --spef) spef[${2%%=*}]=${2#*=} ;;
    --shift-sdc) shift_sdc+="$2 " ;;
    --max-insertion) insertion=$2 ;;
    --max-skew) skew=$2 ;;
    --max-slew) slew=$2 ;;
    --unannotated) STA_UNANNOTATED=$2 ;;
    --timeout) timeout=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(SS TT FF)

# REVISION
# Stepping B and the derivative keep the base's tree limits, and stepping B's
# overlay leaves the 80 ps on clock paths.
case $revision in
  a) suffix="" overlay="" label="" ;;
  b) suffix=_b overlay=constraints/stepping_b.sdc label=" (stepping B)" ;;
  m3) suffix=_m3 overlay=constraints/stepping_b.sdc label=" (derivative at M = 3)" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
[ -n "$out" ] || out=build/sta$suffix/clock_tree/$level

# LIMITS
# The slice is held to the specification's insertion and skew. A partition alone
# is held to its share of them in the plan: 320 ps of tree and 40 ps of skew.
# The 80 ps slew is the SDC's clock-path limit, judged at every corner.
case $level in
  svr_slice)
    levels="svr_slice svr_transform svr_bin_engine"
    : "${insertion:=595}" "${skew:=100}" ;;
  svr_transform|svr_bin_engine)
    [ -z "$shift_sdc" ] || { echo "clock_tree: --shift-sdc holds the slice's constraints, not those of $level" >&2; exit 2; }
    levels=$level
    : "${insertion:=320}" "${skew:=40}" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
inputs=""
for name in $levels; do
  [ -n "${netlist[$name]:-}" ] || netlist[$name]=build/signoff/$name$suffix/layout/final.v
  [ -n "${spef[$name]:-}" ] || spef[$name]=build/signoff/$name$suffix/parasitics/%c.spef
  inputs+="$name ${netlist[$name]} ${spef[$name]} "
done
export STA_ROOT=$root STA_LEVEL=$level STA_INPUTS=$inputs
export STA_MAX_INSERTION=$insertion STA_MAX_SKEW=$skew STA_MAX_SLEW=$slew

# One corner and mode per session
status=0
table=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    echo "clock_tree: $level $mode $corner$label, log in $run/sta.log"
    overlays=$overlay
    [ $mode != shift ] || overlays="$shift_sdc$overlay"
    STA_MODE=$mode STA_CORNER=$corner STA_OUT=$run STA_SDC_OVERLAY=$overlays \
      timeout "$timeout" sta -no_splash -threads 2 -exit scripts/clock_tree.tcl >"$run/sta.log" 2>&1
    code=$?
    grep -v "^Warning 1212" "$run/sta.log" | grep -E "^(read|linked|partition|parasitics|not reached|FAIL)" | sed 's/^/  /'
    if [ $code -eq 0 ] && grep -q "^RESULT PASS" "$run/sta.log"; then
      verdict=PASS
    else
      verdict=FAIL
      status=1
      [ $code -eq 124 ] && echo "  timed out after $timeout s"
      if [ ! -f "$run/summary.txt" ] && ! grep -q "^FAIL" "$run/sta.log"; then
        tail -n 5 "$run/sta.log" | sed 's/^/  /'
      fi
    fi
    [ -f "$run/summary.txt" ] && sed 's/^/  /' "$run/summary.txt"
    latest=$(sed -n 's/^clk insertion *\([-0-9.]*\) ps.*/\1/p' "$run/summary.txt" 2>/dev/null)
    spread=$(sed -n 's/^clk skew *\([-0-9.]*\) ps.*/\1/p' "$run/summary.txt" 2>/dev/null)
    worst=$(sed -n 's/^[a-z]* *worst slew \([-0-9.]*\) ps.*/\1/p' "$run/summary.txt" 2>/dev/null | sort -g | tail -n 1)
    table+=("$(printf "%-6s %-3s %-14s %-10s %-14s %s" "$mode" "$corner" "${latest:--}" "${spread:--}" "${worst:--}" "$verdict")")
  done
done

{
  echo "$level$label: insertion at most $insertion ps, skew $skew ps, clock-tree slew $slew ps"
  printf "%-6s %-3s %-14s %-10s %-14s %s\n" mode cor "insertion ps" "skew ps" "worst slew ps" result
  printf "%s\n" "${table[@]}"
} | tee "$out/summary.txt"
if [ $status -eq 0 ]; then
  echo "CLOCK TREE PASS"
else
  echo "CLOCK TREE FAIL"
fi
exit $status
