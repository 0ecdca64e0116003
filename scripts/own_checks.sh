#!/bin/sh

revision=a
if [ "${1:-}" = --revision ]; then
  revision=${2:-}
  shift 2
fi
level=${1:-}
usage="usage: scripts/own_checks.sh [--revision a|b|m3] svr_bin_engine|svr_transform|svr_slice"
case "$level" in
  svr_bin_engine|svr_transform)
    checks="slvt_share utilization hold_buffers ir_split" ;;
  svr_slice)
    checks="slvt_share channel_width hold_buffers ir_split" ;;
  *)
    echo "$usage" >&2
    exit 2 ;;
esac

cd "$(dirname "$0")/.." || exit 2

# STEPPING B
# The ECO's final databases stand in for the base's. Utilization is still judged
# on the base floorplan, which the ECO keeps, and its routed figure is the ECO's.
# The sign-off [frozen] table leaves placement out, so the arrays and partitions
# are held to the base's placement here.
case "$revision" in
  a)
    out=build/phys/$level ;;
  b)
    out=build/phys_b/$level
    eco_database() {
      echo "build/$1/results/asap7/$1/eco/6_final.odb"
    }
    export DATABASE="${DATABASE:-$(eco_database "$level")}"
    export ROUTED_DATABASE="${ROUTED_DATABASE:-$(eco_database "$level")}"
    export ENGINE_DATABASE="${ENGINE_DATABASE:-$(eco_database svr_bin_engine)}"
    export TRANSFORM_DATABASE="${TRANSFORM_DATABASE:-$(eco_database svr_transform)}"
    checks="$checks frozen_macros"
    echo "stepping B: $DATABASE" ;;

  # DERIVATIVE AT M = 3
  # Built once in build/m3, so floorplan and final databases are its own.
  m3)
    out=build/phys_m3/$level
    m3_results() {
      echo "build/m3/$1/results/asap7/$1/base"
    }
    export DATABASE="${DATABASE:-$(m3_results "$level")/6_final.odb}"
    export FLOORPLAN_DATABASE="${FLOORPLAN_DATABASE:-$(m3_results "$level")/2_floorplan.odb}"
    export ROUTED_DATABASE="${ROUTED_DATABASE:-$(m3_results "$level")/6_final.odb}"
    export ENGINE_DATABASE="${ENGINE_DATABASE:-$(m3_results svr_bin_engine)/6_final.odb}"
    export TRANSFORM_DATABASE="${TRANSFORM_DATABASE:-$(m3_results svr_transform)/6_final.odb}"
    echo "derivative at M = 3: $DATABASE" ;;
  *)
    echo "$usage" >&2
    exit 2 ;;
esac
mkdir -p "$out" || exit 2

# DATABASE and the limits reach the scripts from the environment.
failed=""
for check in $checks; do
  if [ "$check" = ir_split ]; then
    # The sign-off reports must have judged the databases that the other checks read.
    set --
    [ -z "${ENGINE_DATABASE:-}" ] || set -- "$@" --database "svr_bin_engine=$ENGINE_DATABASE"
    [ -z "${TRANSFORM_DATABASE:-}" ] || set -- "$@" --database "svr_transform=$TRANSFORM_DATABASE"
    [ -z "${DATABASE:-}" ] || set -- "$@" --database "$level=$DATABASE"
    "${PYTHON_EXE:-python3}" scripts/ir_split.py --revision "$revision" "$@" "$level" > "$out/$check.log" 2>&1
  else
    LEVEL=$level openroad -exit -no_init -no_splash "scripts/$check.tcl" > "$out/$check.log" 2>&1
  fi
  status=$?
  grep -v '^\[INFO' "$out/$check.log"
  if [ "$status" -ne 0 ]; then
    failed="$failed $check"
  elif ! grep -q '^PASS ' "$out/$check.log"; then
    echo "FAIL $check: exit 0 without a result, see $out/$check.log"
    failed="$failed $check"
  fi
done

if [ -n "$failed" ]; then
  echo "own checks of $level: failed:$failed"
  exit 1
fi
echo "own checks of $level: all passed ($checks)"
