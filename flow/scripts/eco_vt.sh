#!/usr/bin/env bash
# ECO by threshold-voltage swap on the routed database
#
# Arguments: the stock flow's make command for the stage's work folder.
# ECO_SOURCE holds the second ECO round's results. Cells on paths under
# ECO_VT_MARGIN ps of setup at SS take their SLVT twins (flow/scripts/eco_vt.tcl),
# which have the same footprint and pins, so no wire is routed again. The
# result is timed at SS and FF in mode func and at FF in mode shift, then
# extracted, reported and streamed as the ECO rounds are. With nothing to
# swap, the second round's results are copied unchanged.
set -u -o pipefail
orfs=("$@")
scripts="$(cd "$(dirname "$0")" && pwd)"
source_results="${ECO_SOURCE:?ECO_SOURCE is not set}"
logs="${ECO_LOGS:?ECO_LOGS is not set}"
results="${ECO_RESULTS:?ECO_RESULTS is not set}"
export VT_MARGIN="${ECO_VT_MARGIN:?ECO_VT_MARGIN is not set}"
export VT_SWAPS="$results/eco_vt_swaps.txt"
mkdir -p "$results" "$logs"
rm -f "$results"/5_route.* "$results"/6_* "$VT_SWAPS"

# Swap at SS in mode func
VT_STAGE=swap VT_DESIGN="$source_results/6_final.odb" VT_SPEF="$source_results/6_final.spef" \
    VT_OUTPUT="$results/5_route.odb" MODE=func ECO_CORNER=slow \
    "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_vt.tcl" RUN_LOG_NAME_STEM=5_0_eco_vt_swap || exit 1
# The stock run target hides the session's exit status: the log tells
if ! grep -q '^eco_vt: wrote' "$logs/5_0_eco_vt_swap.log" || [ ! -s "$VT_SWAPS" ]; then
    grep -h '^eco_vt: FAIL' "$logs/5_0_eco_vt_swap.log"
    echo "eco_vt: FAIL, the swap session wrote no database"
    exit 1
fi
grep -h '^eco_vt: ' "$logs/5_0_eco_vt_swap.log"
count=$(grep -vc '^#' "$VT_SWAPS")

if [ "$count" = 0 ]; then
    rm -f "$results/5_route.odb"
    for file in "$source_results"/6_final.*; do
        cp "$file" "$results/"
    done
    echo "eco_vt: nothing to swap, the second round's results copied unchanged"
    exit 0
fi

# Time the swapped database one corner and one mode at a time
status=0
for session in "slow func" "fast func" "fast shift"; do
    read -r corner mode <<< "$session"
    stem="5_0_eco_vt_check_${corner}_$mode"
    VT_STAGE=check VT_DESIGN="$results/5_route.odb" VT_SPEF="$source_results/6_final.spef" \
        MODE="$mode" ECO_CORNER="$corner" \
        "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_vt.tcl" RUN_LOG_NAME_STEM="$stem" > /dev/null 2>&1 &
done
wait
for session in "slow func" "fast func" "fast shift"; do
    read -r corner mode <<< "$session"
    log="$logs/5_0_eco_vt_check_${corner}_$mode.log"
    grep -h '^eco_vt: ' "$log"
    if ! grep -q '^eco_vt: checked' "$log"; then
        echo "eco_vt: FAIL, the $mode session at $corner did not pass"
        status=1
    fi
done
[ "$status" = 0 ] || exit 1

# Extract, report and stream
cp "$source_results/6_final.sdc" "$results/5_route.sdc"
"${orfs[@]}" do-finish || exit 1
if [ ! -s "$results/6_final.spef" ]; then
    echo "eco_vt: FAIL, the final report wrote no 6_final.spef"
    exit 1
fi
"${orfs[@]}" do-gds || exit 1
if [ ! -s "$results/6_final.gds" ]; then
    echo "eco_vt: FAIL, no 6_final.gds"
    exit 1
fi
echo "eco_vt: $count cells swapped, extracted, reported and streamed 6_final.gds"
