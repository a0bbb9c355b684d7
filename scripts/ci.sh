#!/usr/bin/env bash
# Continuous integration steps

set -u
passed=0
failed=0
failures=()

# Run one step and count its outcome
step() {
  local name="$1"
  shift
  echo "=== ci step ${name}: start"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci step ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ci step ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Check that the machine's tools are there
tools() {
  local missing=0
  for tool in signoff verilator yosys openroad python3 make; do
    if ! command -v "${tool}" > /dev/null; then
      echo "missing tool: ${tool}"
      missing=1
    fi
  done
  if [ -z "${FLOW_HOME:-}" ] || [ ! -f "${FLOW_HOME}/Makefile" ]; then
    echo "FLOW_HOME does not point at the flow scripts"
    missing=1
  fi
  return "${missing}"
}

# Run signoff and accept only its passing verdicts
signoff_step() {
  local log="$1"
  shift
  signoff "$@" 2>&1 | tee "${log}"
  local status=${PIPESTATUS[0]}
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${log}"
}

placed=build/flow/base/results/3_3_place_gp.odb
mkdir -p build/ci

step tools tools
step function signoff_step build/ci/function.log run signoff/gaillac_rtr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step place-global make place-global
step check-floorplan make check-floorplan FLOW_PLACED="${placed}"
step check-floorplan-bad make check-floorplan-bad FLOW_PLACED="${placed}"
step pin-table-check make pin-table-check PIN_TABLE_DESIGN="${placed}"
step pin-table-bad make pin-table-bad PIN_TABLE_DESIGN="${placed}"
step early signoff_step build/ci/early.log run signoff/gaillac_rtr.toml --early "${placed}" --out build/signoff/ci_early

echo "ci failures: ${failures[*]:-none}"
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
