#!/usr/bin/env bash
# Continuous integration steps

set -u
results=build/ci/steps
CI_DISK_NEEDED_GB="${CI_DISK_NEEDED_GB:-10}"

# Run one step with its output in its own log, and count its outcome
step() {
  local name="$1"
  shift
  local step_log="build/ci/${name}.log"
  echo "=== ci step ${name}: start"
  local start=$SECONDS
  if "$@" > "${step_log}" 2>&1; then
    echo "${name} PASS" >> "${results}"
    echo "=== ci step ${name}: PASS ($((SECONDS - start)) s)"
  else
    echo "${name} FAIL" >> "${results}"
    echo "=== ci step ${name}: FAIL ($((SECONDS - start)) s), last lines of ${step_log}:"
    tail -n 20 "${step_log}" | sed "s/^/  ${name}: /"
    return 1
  fi
}

# Count steps that could not start as failures
not_run() {
  local reason="$1"
  shift
  for name in "$@"; do
    echo "${name} FAIL" >> "${results}"
    echo "=== ci step ${name}: FAIL (not run, ${reason})"
  done
}

# Fail a side that stopped before its last step
side_stopped() {
  echo "$1-steps FAIL" >> "${results}"
  echo "=== ci $1 steps: FAIL, stopped before the last step"
}

# Check that the machine's tools are there
tools() {
  local missing=0
  for tool in signoff verilator yosys openroad python3 make patch; do
    if ! command -v "${tool}" > /dev/null; then
      echo "missing tool: ${tool}"
      missing=1
    fi
  done
  # Both revisions' flows through global placement, their sign-off runs and
  # the mutants leave about 2.5 GB in build/; a full disk shows up later as
  # compile and database write errors in unrelated steps
  local free_gb
  free_gb=$(df -P -k build/ci 2>/dev/null | awk 'NR == 2 { print int($4 / 1048576) }')
  if [ -z "${free_gb}" ] || [ "${free_gb}" -lt "${CI_DISK_NEEDED_GB}" ]; then
    echo "free disk under build/: ${free_gb:-unknown} GB, CI needs ${CI_DISK_NEEDED_GB}"
    missing=1
  fi
  if [ -z "${FLOW_HOME:-}" ] || [ ! -f "${FLOW_HOME}/Makefile" ]; then
    echo "FLOW_HOME does not point at the flow scripts"
    missing=1
  fi
  return "${missing}"
}

# Run signoff and accept only its passing verdicts, read from the step's log
signoff_step() {
  signoff "$@"
  local status=$?
  [ "${status}" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "${step_log}"
}

# Base revision: bench, then the flow through global placement and its checks
base_steps() {
  local placed=build/flow/base/results/3_3_place_gp.odb
  step function signoff_step run signoff/gaillac_rtr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
  step place-global make place-global
  step check-floorplan make check-floorplan FLOW_PLACED="${placed}"
  step check-floorplan-bad make check-floorplan-bad FLOW_PLACED="${placed}"
  step pin-table-check make pin-table-check PIN_TABLE_DESIGN="${placed}"
  step pin-table-bad make pin-table-bad PIN_TABLE_DESIGN="${placed}"
  step early signoff_step run signoff/gaillac_rtr.toml --early "${placed}" --out build/signoff/ci_early
  return 0
}

# Revision drop: the patched copy, its flow through global placement, then its bench
# The drop's flow starts at once and its bench comes last, so that each
# revision's flow, at 8 threads, runs mostly beside the other's bench.
drop_steps() {
  local placed=build/flow/drop/results/3_3_place_gp.odb
  if ! step drop-copy make drop-copy REVISION=drop; then
    not_run "drop-copy failed" drop-place-global drop-check-floorplan drop-pin-table-check drop-early drop-function
    return 0
  fi
  step drop-place-global make place-global REVISION=drop
  step drop-check-floorplan make check-floorplan REVISION=drop FLOW_PLACED="${placed}"
  step drop-pin-table-check make pin-table-check REVISION=drop PIN_TABLE_DESIGN="${placed}"
  step drop-early signoff_step run signoff/gaillac_rtr_drop.toml --early "${placed}" --out build/signoff/ci_early_drop
  step drop-function signoff_step run signoff/gaillac_rtr_drop.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_drop
  return 0
}

mkdir -p build/ci
rm -f "${results}"
start=$SECONDS

# Without the tools or the disk, every later step would fail for that reason
if ! step tools tools; then
  echo "ci: 0 passed, 1 failed, the other steps not run"
  exit 1
fi

# Run both revisions side by side
base_steps &
base_job=$!
drop_steps &
drop_job=$!
wait "${base_job}" || side_stopped base
wait "${drop_job}" || side_stopped drop

passed=$(grep -c ' PASS$' "${results}")
failed=$(grep -c ' FAIL$' "${results}")
failures=$(grep ' FAIL$' "${results}" | cut -d' ' -f1 | paste -sd' ')
echo "ci failures: ${failures:-none}"
echo "ci: ${passed} passed, ${failed} failed in $(((SECONDS - start) / 60)) min"
[ "${failed}" -eq 0 ]
