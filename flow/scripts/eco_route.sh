#!/usr/bin/env bash
# ECO repair and route
#
# Arguments: the stock flow's make command for the ECO's work folder.
set -u -o pipefail
orfs=("$@")
scripts="$(cd "$(dirname "$0")" && pwd)"
base_results="${ECO_SOURCE:?ECO_SOURCE is not set}"
logs="${ECO_LOGS:?ECO_LOGS is not set}"
results="${ECO_RESULTS:?ECO_RESULTS is not set}"
export ECO_DESIGN="$results/5_0_eco_repair.odb"
export ECO_SPEF="$results/5_0_eco_routed.spef"

# Check that a session wrote its database
# The stock run target hides the session's exit status, so the log's last
# line is what tells.
session_done() {
    if ! grep -q "^$2: wrote" "$logs/$1.log"; then
        echo "eco: FAIL, session $1 ended without writing $ECO_DESIGN"
        exit 1
    fi
    echo "eco: session $1 done"
}

# Start at the detailed route when asked, from the repair sessions' database
# ECO_FROM_ROUTE=1 serves a route that stopped for want of memory or time,
# in the same work folder with the same scripts; the sessions are
# deterministic, so their database is the one they would write again.
if [ "${ECO_FROM_ROUTE:-0}" = 1 ]; then
    for kept in "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$ECO_DESIGN.unrouted"; do
        if [ ! -s "$kept" ]; then
            echo "eco: FAIL, ECO_FROM_ROUTE=1 but $kept is missing"
            exit 1
        fi
    done
    echo "eco: starting at the detailed route from the kept 5_1_grt.odb"
else

# Repair slew, capacitance and hold at both corners, the AXI clock left out
rm -f "$results/5_1_grt.odb" "$results/5_1_grt.sdc" "$ECO_DESIGN.axi_setup"
"${orfs[@]}" run RUN_SCRIPT="$scripts/eco.tcl" RUN_LOG_NAME_STEM=5_0_eco || exit 1
session_done 5_0_eco eco

# Repair hold one corner and one mode at a time, the AXI paths included
# The first SS session sizes the AXI paths from input to output for setup
# ahead of the FF sessions, which then repair hold with the sized cells. SS
# comes last too, so that its session also times setup and slew with the
# buffers that the FF sessions add.
for session in "slow flow 1" "fast flow 2" "fast shift 3" "slow flow 4"; do
    read -r corner mode order <<< "$session"
    stem="5_0_eco_axi_${order}_${corner}_$mode"
    python3 "$scripts/eco_spef.py" "$base_results/6_final.spef" "$ECO_DESIGN.unrouted" "$ECO_SPEF" || exit 1
    if [ "$mode" = flow ]; then
        mode_setting=(-u MODE)
    else
        mode_setting=(MODE="$mode")
    fi
    env "${mode_setting[@]}" ECO_CORNER="$corner" "${orfs[@]}" run RUN_SCRIPT="$scripts/eco_axi.tcl" \
        RUN_LOG_NAME_STEM="$stem" || exit 1
    session_done "$stem" eco_axi
done
cp "$ECO_DESIGN" "$results/5_1_grt.odb"
cp "$results/5_0_eco_input.sdc" "$results/5_1_grt.sdc"
echo "eco: wrote 5_1_grt.odb, $(wc -l < "$ECO_DESIGN.unrouted") nets to route in detail"
fi

# Route in detail, unrouting the nets of pins the router cannot reach
# The router runs with the allocator that flow/route.mk names (DRT_MALLOC,
# preloaded, with DRT_MALLOC_CONF), as the base flow's route does.
if [ ! -f "${DRT_MALLOC:?DRT_MALLOC is not set}" ]; then
    echo "eco: FAIL, the detailed route's allocator $DRT_MALLOC is missing"
    exit 1
fi
drt_env=(env LD_PRELOAD="$DRT_MALLOC" MALLOC_CONF="${DRT_MALLOC_CONF:?DRT_MALLOC_CONF is not set}")
attempt=1
# The route waits for the lock that sign-off runs and other routes take
lock=()
if [ -n "${ECO_LOCK:-}" ]; then
    lock=(flock "$ECO_LOCK")
fi
until "${lock[@]}" "${drt_env[@]}" "${orfs[@]}" do-5_2_route; do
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
violations=$(grep -o 'Number of violations = [0-9]*' "$logs/5_2_route.log" | tail -1)
echo "eco: detailed route done, ${violations:-no violation count in the log}"

# Fill, extract, report and stream
"${orfs[@]}" do-5_3_fillcell do-5_route do-5_route.sdc || exit 1
echo "eco: filled, wrote 5_route.odb"
"${orfs[@]}" do-finish || exit 1
if [ ! -s "$results/6_final.spef" ]; then
    echo "eco: FAIL, the final report wrote no 6_final.spef"
    exit 1
fi
grep -h -E '^clock_report: worst' "$logs"/6_report.log | sed 's/^/eco: final report: /'
"${orfs[@]}" do-gds || exit 1
if [ ! -s "$results/6_final.gds" ]; then
    echo "eco: FAIL, no 6_final.gds"
    exit 1
fi
echo "eco: extracted, reported and streamed 6_final.gds"
