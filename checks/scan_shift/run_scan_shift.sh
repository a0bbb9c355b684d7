#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

design="${1:?give a placed database}"
case_script="${2:-}"
cells=build/checks/cells/asap7_cells.v

if [ ! -f "$design" ]; then
  echo "scan_shift: FAIL database $design does not exist"
  exit 1
fi
name=$(basename "$design" .odb)
if [ -n "$case_script" ]; then
  name="$name.$(basename "$case_script" .tcl)"
fi
# CHECKS_WORK keeps each revision's work apart (checks/checks.mk)
work="${CHECKS_WORK:-build/checks}/scan_shift/$name"
mkdir -p "$work"

# Write the netlist
echo "scan_shift: writing the netlist of $design"
if [ -n "$case_script" ]; then
  export SCAN_CASE="$case_script"
fi
if ! SCAN_DESIGN="$design" SCAN_NETLIST="$work/netlist.v" \
    openroad -no_init -no_splash -threads 4 -exit checks/scan_shift/write_netlist.tcl > "$work/netlist.log" 2>&1; then
  tail -5 "$work/netlist.log"
  echo "scan_shift: FAIL openroad could not write the netlist (log $work/netlist.log)"
  exit 1
fi
grep "^scan_shift:" "$work/netlist.log"
scan_flops=$(grep -c "^ *SDFH" "$work/netlist.v")
if [ "$scan_flops" -eq 0 ]; then
  echo "scan_shift: FAIL the netlist has no scan flops"
  exit 1
fi

# Build the kit's cell models
checks/cell_models.sh "$cells" || exit 1

# Compile
echo "scan_shift: compiling with Icarus, $scan_flops scan flops"
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    -I checks checks/scan_shift/scan_shift_tb.sv tb/rtr_fault_pkg.sv sim/fakeregfile_128x64.sv \
    "$work/netlist.v" "$cells" > "$work/compile.log" 2>&1; then
  grep -E "error|Error" "$work/compile.log" | sort -u | head -20
  echo "scan_shift: FAIL Icarus could not build the netlist (log $work/compile.log)"
  exit 1
fi

# Shift
echo "scan_shift: simulating"
timeout 3600 stdbuf -oL vvp -n "$work/scan_shift.vvp" +scan_flops="$scan_flops" 2>&1 | tee "$work/scan_shift.log" | grep --line-buffered "^scan_shift:\|^SCAN"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  echo "scan_shift: FAIL the simulation ended with status $status (log $work/scan_shift.log)"
  exit 1
fi
if ! grep -q "^SCAN PASS$" "$work/scan_shift.log"; then
  echo "scan_shift: FAIL on $design"
  exit 1
fi
echo "scan_shift: PASS on $design"
