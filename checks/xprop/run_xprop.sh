#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

design="${1:?give rtl or a netlist}"
cells=build/checks/cells/asap7_cells.v

# Choose the sources
if [ "$design" = rtl ]; then
  name=rtl
  sources=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))') || exit 1
else
  if [ ! -f "$design" ]; then
    echo "xprop: FAIL netlist $design does not exist"
    exit 1
  fi
  name=$(basename "$design" .v)
  sources="$design"
fi
# CHECKS_WORK keeps each revision's work apart (checks/checks.mk)
work="${CHECKS_WORK:-build/checks}/xprop/$name"
mkdir -p "$work"

# Build the kit's cell models
checks/cell_models.sh "$cells" || exit 1

# Compile
echo "xprop: compiling $design with Icarus $(iverilog -V 2>/dev/null | head -1 | awk '{print $4}')"
if ! iverilog -g2012 -o "$work/xprop.vvp" -s xprop_tb \
    -I checks checks/xprop/xprop_tb.sv tb/rtr_fault_pkg.sv sim/fakeregfile_128x64.sv $sources "$cells" \
    > "$work/compile.log" 2>&1; then
  grep -E "error|Error" "$work/compile.log" | sort -u | head -20
  echo "xprop: FAIL Icarus could not build $design (log $work/compile.log)"
  exit 1
fi

# Simulate
echo "xprop: simulating"
timeout 900 stdbuf -oL vvp -n "$work/xprop.vvp" > "$work/xprop.log" 2>&1
status=$?
grep "^xprop:\|^XPROP" "$work/xprop.log"
if [ "$status" -ne 0 ]; then
  echo "xprop: FAIL the simulation ended with status $status (log $work/xprop.log)"
  exit 1
fi
if ! grep -q "^XPROP PASS$" "$work/xprop.log"; then
  echo "xprop: FAIL on $design"
  exit 1
fi
echo "xprop: PASS on $design"
