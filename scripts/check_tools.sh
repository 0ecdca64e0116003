#!/bin/bash

python=${PYTHON:-python3}
klayout_python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-}}
missing=()

# Each probe gets a time limit, so that a tool that waits for a display or a
# licence shows up as missing instead of holding the run.
probe() {
  timeout 60 "$@" 2>&1
}

found() {
  printf "check_tools: %-16s %s\n" "$1" "$2"
}

lacks() {
  echo "check_tools: MISSING $1: $2"
  missing+=("$1")
}

# COMMANDS
declare -A version_flag=(
  [signoff]=--version [yosys]=-V [openroad]=-version [sta]=-version
  [verilator]=--version [iverilog]=-V [vvp]=-V [klayout]=-v [convert]=-version
)
for tool in signoff yosys openroad sta verilator iverilog vvp klayout convert; do
  path=$(command -v "$tool") || { lacks "$tool" "not on PATH"; continue; }
  version=$(probe "$path" "${version_flag[$tool]}" | grep -m 1 .)
  if [ -z "$version" ]; then
    lacks "$tool" "$path prints no version"
    continue
  fi
  found "$tool" "$path, $version"
done

# The reset simulation needs Icarus 13, because 12 stops on the RTL's constant
# functions.
if command -v iverilog > /dev/null; then
  major=$(probe iverilog -V | sed -n -E '1s/^Icarus Verilog version ([0-9]+)\..*/\1/p')
  if [ "$major" != 13 ]; then
    lacks "iverilog 13" "the iverilog first on PATH is version ${major:-unknown}, the reset simulation needs 13"
  fi
fi

# PYTHON PACKAGES
for module in pytest numpy; do
  if version=$(probe "$python" -c "import $module; print($module.__version__)"); then
    found "$module" "$version ($python)"
  else
    lacks "$module" "$python cannot import it (python3 -m pip install pytest numpy)"
  fi
done

if [ -z "$klayout_python" ]; then
  lacks "klayout module" "neither KLAYOUT_PYTHON nor PYTHON_EXE is set"
elif version=$(probe "$klayout_python" -c "import klayout.db; print(klayout.db.__version__)"); then
  found "klayout module" "$version ($klayout_python)"
else
  lacks "klayout module" "$klayout_python cannot import klayout.db"
fi

# OPENROAD-FLOW-SCRIPTS
if [ -z "${FLOW_HOME:-}" ]; then
  lacks FLOW_HOME "not set"
elif [ ! -f "$FLOW_HOME/Makefile" ] || [ ! -f "$FLOW_HOME/scripts/variables.mk" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  lacks FLOW_HOME "$FLOW_HOME is not OpenROAD-flow-scripts' flow folder with the asap7 platform"
else
  found FLOW_HOME "$FLOW_HOME"
fi

if [ ${#missing[@]} -gt 0 ]; then
  echo "check_tools: FAIL, missing: $(IFS=,; echo "${missing[*]}" | sed 's/,/, /g')"
  exit 1
fi
echo "check_tools: PASS, every tool found"
