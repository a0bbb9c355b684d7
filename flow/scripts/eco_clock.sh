#!/usr/bin/env bash
# ECO of the clock tree's leaf nets
#
# Arguments: the stock flow's make command for the stage's work folder.
# Register clock pins over CLOCK_SLEW_TARGET ps of slew at TT move to nearer
# leaf nets (flow/scripts/eco_clock.tcl). The changed nets are then routed,
# filled, extracted, reported and streamed by eco_route.sh from its detailed
# route on, as an ECO round is, and the extracted result is checked against
# the target. With no pin over the target, ECO_SOURCE's results are copied
# unchanged.
set -u -o pipefail
orfs=("$@")
scripts="$(cd "$(dirname "$0")" && pwd)"
source_results="${ECO_SOURCE:?ECO_SOURCE is not set}"
logs="${ECO_LOGS:?ECO_LOGS is not set}"
results="${ECO_RESULTS:?ECO_RESULTS is not set}"
: "${CLOCK_SLEW_TARGET:?CLOCK_SLEW_TARGET is not set}" "${CLOCK_ARRIVAL_TOLERANCE:?CLOCK_ARRIVAL_TOLERANCE is not set}"
export CLOCK_MOVES="$results/eco_clock_moves.txt"
design="$results/5_0_eco_repair.odb"
mkdir -p "$results" "$logs"
rm -f "$results"/5_* "$results"/6_* "$CLOCK_MOVES"

# Move the pins, route the changed nets globally
CLOCK_STAGE=repair CLOCK_DESIGN="$source_results/6_final.odb" CLOCK_SPEF="$source_results/6_final.spef" \
    CLOCK_OUTPUT="$design" "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_clock.tcl" \
    RUN_LOG_NAME_STEM=5_0_eco_clock || exit 1
# The stock run target hides the session's exit status: the log tells
log="$logs/5_0_eco_clock.log"
grep -h '^eco_clock: \(before\|after\|FAIL\|nothing\|[0-9]* clock pins moved\)' "$log"
if grep -q '^eco_clock: nothing to repair' "$log" && [ -f "$CLOCK_MOVES" ]; then
    for file in "$source_results"/6_final.*; do
        cp "$file" "$results/"
    done
    echo "eco_clock: no clock pin over the target, the second round's results copied unchanged"
    exit 0
fi
if ! grep -q '^eco_clock: wrote' "$log" || [ ! -s "$design" ] || [ ! -f "$design.unrouted" ]; then
    echo "eco_clock: FAIL, the session wrote no database"
    exit 1
fi

# Route in detail, fill, extract, report and stream from the kept database
cp "$design" "$results/5_1_grt.odb"
cp "$source_results/6_final.sdc" "$results/5_1_grt.sdc"
ECO_FROM_ROUTE=1 "$scripts/eco_route.sh" "${orfs[@]}" || exit 1

# Check the extracted result against the target
CLOCK_STAGE=check CLOCK_DESIGN="$results/6_final.odb" CLOCK_SPEF="$results/6_final.spef" \
    "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_clock.tcl" RUN_LOG_NAME_STEM=6_eco_clock_check || exit 1
grep -h '^eco_clock: ' "$logs/6_eco_clock_check.log"
if ! grep -q '^eco_clock: checked' "$logs/6_eco_clock_check.log"; then
    echo "eco_clock: FAIL, clock pins over the target after the route"
    exit 1
fi
echo "eco_clock: $(grep -vc '^#' "$CLOCK_MOVES") clock pins moved, routed and checked"
