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
run_check model 300 python3 -m pytest -q -m "not placed_lane" tests

# LANE
run_check lane_function 2400 make lane-function
run_check lane_flow 2400 make ci-flow
run_check scan_shift_lane 600 make scan-shift-lane
run_check lane_equivalence 1200 make equivalence-lane
run_check lane_early 1200 make early-lane
run_check lane_assertions 600 make lane-assertions
run_check floorplan 600 make check-floorplan

# TOP
run_check top_function 3600 make top-function
run_check top_early 1800 make early-top
run_check reset_xcheck 600 make reset-xcheck
run_check credit_round_trip 600 make credit-round-trip
run_check status_reads 600 make status-reads
if [ "${RELEASE:-2.1}" != "1.2" ]; then
  run_check raw_fill 600 make raw-fill
fi

# RELEASE 2.1 AGAINST RELEASE 2.0
# Both releases' RTL side by side in the lockstep benches, and release 2.1's
# top under AXI stalls against the model.
if [ "${RELEASE:-2.1}" = "2.1" ]; then
  run_check lockstep 900 make lockstep
fi

# RELEASE 2.0.1
# Its two levels' lock and design on release 2.0's sources, and the ECO
# configuration's lock, design and bench and the STATUS reads on its own.
run_check release_2.0_sources 300 make derivative-sources
run_check release_2.0_lane_lock 300 signoff run signoff/fbc8_lane.toml --only lock,design \
  --out build/checks/signoff_release_2.0_lane_lock
run_check release_2.0_top_lock 300 signoff run signoff/fbc8_top.toml --only lock,design \
  --out build/checks/signoff_release_2.0_top_lock
run_check release_2.0_eco_function 1800 make RELEASE=2.0 eco-function
run_check release_2.0_status_reads 300 make RELEASE=2.0 status-reads

# RELEASE 1.2.1
# Its lane's lock and design, and the ECO configuration's lock, design and
# bench, the four-state reset of its RTL with HREADY tied too and the STATUS
# reads. A run of the lock alone judges nothing where the lock folder is
# absent, as in CI.
run_check release_1.2_lane_lock 300 signoff run signoff/fbc_lane.toml --only lock,design --out build/checks/signoff_lane_lock
run_check top_eco_function 1800 make RELEASE=1.2 eco-function
run_check reset_xcheck_eco 600 make RELEASE=1.2 reset-xcheck-eco
run_check release_1.2_status_reads 300 make RELEASE=1.2 status-reads

# ROUTED LEVELS
# make signoff adds the checks that need both levels routed and signed off.
if [ "${1:-}" = "--routed" ]; then
  run_check floorplan_freeze 600 make check-floorplan-freeze
  run_check floorplan_top 600 make check-floorplan-top
  run_check context_loop 600 make check-context-loop
  run_check ir_sum 300 make check-ir-sum
  run_check flat_timing 1800 make flat-timing
  run_check scan_shift_top 1200 make scan-shift-top
  run_check lane_budgets 900 make lane-budgets
  run_check views 1800 make views
  if [ "${RELEASE:-2.1}" != "1.2" ]; then
    run_check idle_power 900 make idle-power
  fi
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failed_names[*]}"
  exit 1
fi
