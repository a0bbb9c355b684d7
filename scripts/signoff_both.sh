#!/usr/bin/env bash
# Sign-off of both revisions
#
# Arguments: the make command of this project, without a target.
# With memory and swap at MEMORY_BOTH_GIB or more (make check-memory-both),
# both revisions are built side by side through their ECOs. Detailed routes
# take the lock that flow/route.mk names one at a time, so that only one of
# them holds its 34 to 42 GiB; the two sign-off runs (up to about 25 GB each) take
# it in turn too, so that neither runs beside a route or the other, while
# one revision's own checks and views run beside the other's sign-off. Both sign-off runs,
# own checks and views start once both ECOs have ended: the drop's sign-off
# holds its pins and outline to the base's final database, and a base
# sign-off started beside the drop's ECO would hold the lock for two hours
# while the drop's next detailed route waited for it.
# With less, the base is built and signed off first and the drop after it,
# so that nothing runs beside a detailed route (make check-memory, which
# make signoff has run before this script).
set -u -o pipefail
make_command=("$@")
mkdir -p build/logs
start=$SECONDS
# Logs of this call, named by its start, so that a run that goes on from its
# stage stamps in a later session keeps the logs of the earlier one
stamp=$(date -u +%Y%m%dT%H%M)

# Run make goals of one revision with its lines marked, into a log
run_marked() {
    local revision="$1" log="$2"
    shift 2
    "${make_command[@]}" REVISION="$revision" "$@" 2>&1 | sed -u "s/^/[$revision] /" | tee -a "$log"
}

# Sign off one revision and write its views, going on past a failure
sign_off() {
    local revision="$1" log="build/logs/signoff_$1_$stamp.log" status=0
    run_marked "$revision" "$log" signoff-check || status=1
    run_marked "$revision" "$log" views || status=1
    return "$status"
}

# Build one revision through its ECO
build_revision() {
    run_marked "$1" "build/logs/signoff_$1_flow_$stamp.log" place eco
}

side_by_side=0
if "${make_command[@]}" check-memory-both 2>/dev/null; then
    side_by_side=1
fi
echo "signoff: logs in build/logs/signoff_*_$stamp.log"

status=0
base_built=0
drop_built=0
if [ "$side_by_side" = 1 ]; then
    echo "signoff: building both revisions through their ECOs side by side"
    build_revision base &
    base_flow=$!
    build_revision drop &
    drop_flow=$!
    if wait "$base_flow"; then
        base_built=1
        echo "signoff: the base's ECO ended after $(( (SECONDS - start) / 60 )) min"
    fi
    if wait "$drop_flow"; then
        drop_built=1
        echo "signoff: the drop's ECO ended after $(( (SECONDS - start) / 60 )) min"
    fi
else
    echo "signoff: building and signing off the base, then the drop, one after the other"
    if build_revision base; then
        base_built=1
        echo "signoff: the base's ECO ended after $(( (SECONDS - start) / 60 )) min"
    fi
fi
if [ "$base_built" = 0 ]; then
    echo "signoff: FAIL, the base's build failed, so neither revision is signed off"
    status=1
fi

base_signoff=""
if [ "$base_built" = 1 ]; then
    echo "signoff: signing off the base"
    sign_off base &
    base_signoff=$!
fi

# One after the other: the base's sign-off ends before the drop's build
if [ "$side_by_side" = 0 ] && [ -n "$base_signoff" ]; then
    wait "$base_signoff" || { echo "signoff: the base's sign-off, own checks or views failed"; status=1; }
    base_signoff=""
    echo "signoff: building the drop through its ECO"
    if build_revision drop; then
        drop_built=1
        echo "signoff: the drop's ECO ended after $(( (SECONDS - start) / 60 )) min"
    fi
fi

drop_signoff=""
if [ "$base_built" = 0 ]; then
    :
elif [ "$drop_built" = 0 ]; then
    echo "signoff: FAIL, the drop's build failed, so the drop is not signed off"
    status=1
elif [ ! -f build/flow/eco/results/6_final.odb ]; then
    echo "signoff: FAIL, the drop is not signed off, since the base's final database is missing"
    status=1
elif [ ! -f build/flow/drop_eco/results/6_final.odb ]; then
    echo "signoff: FAIL, the drop is not signed off, since its final database is missing"
    status=1
else
    echo "signoff: signing off the drop"
    sign_off drop &
    drop_signoff=$!
fi

if [ -n "$base_signoff" ]; then
    wait "$base_signoff" || { echo "signoff: the base's sign-off, own checks or views failed"; status=1; }
fi
if [ -n "$drop_signoff" ]; then
    wait "$drop_signoff" || { echo "signoff: the drop's sign-off, own checks or views failed"; status=1; }
fi

echo "signoff: both revisions took $(( (SECONDS - start) / 60 )) min"
grep -h "^\[[a-z]*\] SIGNOFF \|^\[[a-z]*\] own-checks:\|^\[[a-z]*\] views: \(PASS\|FAIL\)" \
    "build/logs/signoff_base_$stamp.log" "build/logs/signoff_drop_$stamp.log" 2>/dev/null
exit "$status"
