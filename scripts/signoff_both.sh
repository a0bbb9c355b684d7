#!/usr/bin/env bash
# Sign-off of both revisions
#
# Arguments: the make command of this project, without a target.
# The base is built and signed off while the drop is built beside it. The
# drop's sign-off comes last, since it holds the drop's pins and outline to
# the base's final database. Detailed routes and sign-off runs take turns on
# the lock that flow/route.mk names, so only one of them holds its 25 to
# 40 GB at a time.
set -u -o pipefail
make_command=("$@")
mkdir -p build/logs
start=$SECONDS

# Run one make goal with its lines marked by revision
run_marked() {
    local revision="$1"
    shift
    "${make_command[@]}" REVISION="$revision" "$@" 2>&1 | sed -u "s/^/[$revision] /"
}

# Build and sign off the base, and build the drop beside it
echo "signoff: building both revisions, the base signed off first"
run_marked base signoff-revision | tee build/logs/signoff_base.log &
base_job=$!
run_marked drop place eco | tee build/logs/signoff_drop_flow.log &
drop_job=$!

status=0
wait "$base_job" || { echo "signoff: the base's build or sign-off failed"; status=1; }
wait "$drop_job" || { echo "signoff: the drop's build failed"; status=1; }

# Sign off the drop
if [ -f build/flow/drop_eco/results/6_final.odb ] && [ -f build/flow/eco/results/6_final.odb ]; then
    run_marked drop signoff-check | tee build/logs/signoff_drop.log || status=1
    run_marked drop views | tee -a build/logs/signoff_drop.log || status=1
else
    echo "signoff: FAIL, the drop is not signed off, since a final database is missing"
    status=1
fi

echo "signoff: both revisions took $(( (SECONDS - start) / 60 )) min"
grep -h "^\[[a-z]*\] SIGNOFF \|^\[[a-z]*\] own-checks:" build/logs/signoff_base.log build/logs/signoff_drop.log 2>/dev/null
exit "$status"
