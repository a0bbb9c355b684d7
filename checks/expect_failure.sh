#!/usr/bin/env bash
# Run a check on a bad input and require its failure

set -uo pipefail
cd "$(dirname "$0")/.."

name="$1"
shift
expected=()
while [ "$1" != "--" ]; do
  expected+=("$1")
  shift
done
shift
log="build/checks/bad/$name.log"
mkdir -p "$(dirname "$log")"

# Run the check
echo "$name: running $*"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  echo "$name: FAIL the check passed on its bad input (log $log)"
  exit 1
fi

# Require the failure that the bad input plants
for line in "${expected[@]}"; do
  if ! grep -qF -- "$line" "$log"; then
    tail -5 "$log"
    echo "$name: FAIL the check ended with status $status but never reported '$line' (log $log)"
    exit 1
  fi
  grep -F -- "$line" "$log" | head -1
done
echo "$name: failed as expected"
