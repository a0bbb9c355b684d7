#!/usr/bin/env bash
# ECO repair and route
#
# Arguments: the stock flow's make command for the ECO's work folder.
set -u -o pipefail
orfs=("$@")
scripts="$(cd "$(dirname "$0")" && pwd)"
logs="${ECO_LOGS:?ECO_LOGS is not set}"

# Repair on the routed database and route the changed nets globally
"${orfs[@]}" run RUN_SCRIPT="$scripts/eco.tcl" RUN_LOG_NAME_STEM=5_0_eco || exit 1
if ! grep -q '^eco: wrote' "$logs/5_0_eco.log"; then
    echo "eco: FAIL, the repair session ended without writing 5_1_grt.odb"
    exit 1
fi

# Route in detail, unrouting the nets of pins the router cannot reach
attempt=1
until "${orfs[@]}" do-5_2_route; do
    cp "$logs/5_2_route.log" "$logs/5_2_route_attempt_$attempt.log"
    pins=$(grep -o 'DRT-1231\] Pin .* does not have access point' "$logs/5_2_route.log" |
        sed -e 's/^DRT-1231\] Pin //' -e 's/ does not have access point$//' | sort -u)
    if [ -z "$pins" ] || [ "$attempt" -ge 4 ]; then
        echo "eco: FAIL, detailed route stopped (attempt $attempt) without a pin to unroute"
        exit 1
    fi
    echo "eco: detailed route attempt $attempt stopped on pins without access:"
    echo "$pins"
    ECO_UNROUTE_PINS="$pins" "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_unroute.tcl" \
        RUN_LOG_NAME_STEM=5_0_eco_unroute_$attempt || exit 1
    grep -q '^eco_unroute: wires taken off' "$logs/5_0_eco_unroute_$attempt.log" || exit 1
    attempt=$((attempt + 1))
done

# Fill, extract, report and stream
"${orfs[@]}" do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
