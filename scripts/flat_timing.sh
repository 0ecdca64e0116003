#!/bin/bash
set -u
usage="usage: scripts/flat_timing.sh [--revision a|b|m3] [--mode func|shift]... [--corner SS|TT|FF]... [--out DIR]
  [--netlist LEVEL=FILE]... [--spef LEVEL=FILE]... [--shift-sdc FILE]... [--setup-margin PS] [--hold-margin PS]
  [--unannotated N] [--timeout SECONDS]
A SPEF name may hold %c for the corner. Inputs default to each level's sign-off outputs
of the revision (build/signoff/LEVEL, LEVEL_b or LEVEL_m3). Shift reads each --shift-sdc
file after the slice's own SDC (constraints/svr_slice_shift.sdc if none is given), and
revisions b and m3 read constraints/stepping_b.sdc after those."
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

revision=a
modes=()
corners=()
out=""
shift_sdc=""
declare -A netlist spef
export STA_SETUP_MARGIN=0 STA_HOLD_MARGIN=0 STA_UNANNOTATED=0
timeout=3600

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "$usage" >&2
    exit 2
  fi
  case $1 in
    --revision) revision=$2 ;;
    --mode) modes+=("$2") ;;
    --corner) corners+=("$2") ;;
    --out) out=$2 ;;
    --netlist) netlist[${2%%=*}]=${2#*=} ;;
    --spef) spef[${2%%=*}]=${2#*=} ;;
    --shift-sdc) shift_sdc+="$2 " ;;
    --setup-margin) STA_SETUP_MARGIN=$2 ;;
    --hold-margin) STA_HOLD_MARGIN=$2 ;;
    --unannotated) STA_UNANNOTATED=$2 ;;
    --timeout) timeout=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(SS TT FF)
[ -n "$shift_sdc" ] || shift_sdc="constraints/svr_slice_shift.sdc "

# REVISION
case $revision in
  a) suffix="" overlay="" label="" ;;
  b) suffix=_b overlay=constraints/stepping_b.sdc label=" (stepping B)" ;;
  m3) suffix=_m3 overlay=constraints/stepping_b.sdc label=" (derivative at M = 3)" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
[ -n "$out" ] || out=build/sta$suffix/flat_timing

inputs=""
for level in svr_slice svr_transform svr_bin_engine; do
  [ -n "${netlist[$level]:-}" ] || netlist[$level]=build/signoff/$level$suffix/layout/final.v
  [ -n "${spef[$level]:-}" ] || spef[$level]=build/signoff/$level$suffix/parasitics/%c.spef
  inputs+="$level ${netlist[$level]} ${spef[$level]} "
done
export STA_ROOT=$root STA_LEVEL=svr_slice STA_INPUTS=$inputs

# One corner and mode per session, as at sign-off
status=0
table=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    run=$out/${mode}_$corner
    rm -rf "$run"
    mkdir -p "$run"
    echo "flat_timing: $mode $corner$label, log in $run/sta.log"
    # Shift times the scan enable from its pin, as the slice's shift mode does at sign-off.
    overlays=$overlay
    [ $mode != shift ] || overlays="$shift_sdc$overlay"
    STA_MODE=$mode STA_CORNER=$corner STA_OUT=$run STA_SDC_OVERLAY=$overlays \
      timeout "$timeout" sta -no_splash -threads 2 -exit scripts/flat_timing.tcl >"$run/sta.log" 2>&1
    code=$?
    grep -v "^Warning 1212" "$run/sta.log" | grep -E "^(read|linked|partition|parasitics|FAIL)" | sed 's/^/  /'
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
    wns=$(sed -n 's/^setup WNS *//p' "$run/summary.txt" 2>/dev/null)
    tns=$(sed -n 's/^setup TNS *//p' "$run/summary.txt" 2>/dev/null)
    hold=$(sed -n 's/^hold worst *//p' "$run/summary.txt" 2>/dev/null)
    table+=("$(printf "%-6s %-3s %-12s %-14s %-12s %s" "$mode" "$corner" "${wns:--}" "${tns:--}" "${hold:--}" "$verdict")")
  done
done

{
  [ -z "$label" ] || echo "${label:2:-1}: ${netlist[svr_slice]} and its partitions, $overlay over the slice's SDC"
  [ -z "$shift_sdc" ] || echo "shift: ${shift_sdc% } after the slice's SDC"
  printf "%-6s %-3s %-12s %-14s %-12s %s\n" mode cor "setup WNS" "setup TNS" "hold worst" result
  printf "%s\n" "${table[@]}"
} | tee "$out/summary.txt"
if [ $status -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
