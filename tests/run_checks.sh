#!/usr/bin/env bash
# Runs the project's checks in order and prints one line per check and a total.
# A check passes only on exit 0; a missing tool or a time-out fails it.
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

run_check() {
  local name=$1
  local limit=$2
  shift 2
  local start=$SECONDS
  if timeout "$limit" "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), log $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# MODEL
run_check model 300 python3 -m pytest -q tests

# LANE
run_check lane_function 2400 signoff run signoff/fbc_lane.toml --only lock,design,bench,mutants --out build/checks/signoff_lane_function
run_check lane_flow 2400 make ci-flow
run_check lane_equivalence 1200 make equivalence-lane
run_check lane_early 1200 make early-lane
run_check floorplan 600 make check-floorplan

# TOP
run_check top_function 3600 signoff run signoff/fbc_top.toml --only lock,design,bench,mutants --out build/checks/signoff_top_function
run_check top_early 1800 make early-top

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
