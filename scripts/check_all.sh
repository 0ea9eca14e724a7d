#!/usr/bin/env bash
# runs every check of the project in order; a failed step does not stop the
# ones after it, and the exit status is non-zero if any step failed
set -u
cd "$(dirname "$0")/.."

mkdir -p build/check
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    grep -h '^SIGNOFF' "$log" | tail -n 1 | sed 's/^/    /'
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s), log $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# the last stage that the flow reaches, and whose netlist is checked
flow_stage=${FLOW_STAGE:-place}

step function signoff run signoff/kingaroy_tpp.toml -j 8 --only lock,design,bench,coverage,mutants --out build/check/function
step flow make $flow_stage
step layout make -j4 check_layout
step layout_bad_inputs make -j4 check_layout_bad
step floorplan make check_floorplan
step floorplan_bad_inputs make check_floorplan_bad
step early make early
step equivalence make check_equivalence CHECK_STAGE=$flow_stage
step netlist_checks make check_scan check_reset check_switch CHECK_STAGE=$flow_stage
step netlist_checks_bad_inputs make checks_bad CHECK_STAGE=$flow_stage
step timed_switch make check_switch_timed
step timed_switch_bad_inputs make check_switch_timed_bad
step views make views views_compare
step views_bad_inputs make views_bad
step targets_bad_inputs make targets_bad
step bench_bad_inputs make bench_bad
step eco_function bash -c "make eco_source && signoff run signoff/kingaroy_tpp_mask.toml -j 8 --only lock,design,bench --out build/check/eco_function"
step eco_layout make eco_layout eco_frozen_check

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
