#!/usr/bin/env bash
# Sign-off build: both levels to GDS, the sign-off command on each, and the project's own checks.
# Each step runs even after another fails, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
passed=0
failed=0
failures=""
log_dir=build/signoff_logs
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 4 "$log_dir/$name.log"
}

# A check that must fail on its bad input
expect_failure() {
  if "$@"; then
    echo "the check passed a bad input"
    return 1
  fi
  echo "the check failed on the bad input, as it must"
}

# A background step, waited for by name
declare -A background
start_step() {
  local name=$1
  shift
  echo "=== $name (background): $*"
  ( "$@" > "$log_dir/$name.log" 2>&1 ) &
  background[$name]=$!
}

wait_step() {
  local name=$1
  if wait "${background[$name]}"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
  tail -n 4 "$log_dir/$name.log"
}

# Layout of both levels
# The lane is signed off while the top is built on the routed lane's views, and the top while its
# ECO is built. Sign-off runs take four threads each beside a flow of CORES.
step lane_layout make lane-final lane-views NUM_CORES="$cores"
start_step lane_signoff signoff run signoff/rtmr_lane.toml -j 4 --record
step top_layout make top-final top-views NUM_CORES="$cores" LANE_VIEW_SOURCE=routed
start_step top_signoff signoff run signoff/rtmr_top.toml -j 4 --record

# Change 1 after release 1.1: the ECO on the released top's final database, and its proof
step eco_layout make eco-views NUM_CORES="$cores"
step eco_proof make eco-proof
step eco_proof_fault make eco-proof-bad
wait_step lane_signoff
wait_step top_signoff
start_step eco_signoff signoff run signoff/rtmr_top_eco.toml -j 6 --record

# Hand-off read-back must reject damaged views
step views_fault make views-bad

# Each level's hand-off, read back, against its sign-off
step lane_handoff_compare make lane-handoff-compare
step top_handoff_compare make top-handoff-compare
step handoff_compare_fault make handoff-compare-bad

# Own checks on the final netlists and parasitics of release 1.1
step flat_timing make flat-timing
step flat_timing_fault make flat-timing-bad
step clock_report make clock-report
step clock_report_fault make clock-report-bad
step clock_table_fault make clock-table-bad
step scan_shift make scan-shift
step scan_shift_fault make scan-shift-bad
step slvt_share make check-vt
step slvt_share_fault expect_failure make check-vt-bad
step floorplan make check-floorplan FLOORPLAN_STAGE=final
step floorplan_fault make check-floorplan-bad
step bump_sources make check-bump-sources
step bump_sources_fault make check-bump-sources-bad
step bonding scripts/bonding.sh
step bonding_fault tests/cases/bonding_slow/run.sh
step fourstate ./scripts/fourstate.sh
step fourstate_fault ./scripts/fourstate.sh fault

# Own checks on the ECO database, with the same targets and bad cases
wait_step eco_signoff
step eco_handoff_compare make eco-handoff-compare
step eco_clock_wires make eco-clock-wires
step eco_clock_wires_fault make eco-clock-wires-bad
step eco_flat_timing make eco-flat-timing
step eco_flat_timing_fault make eco-flat-timing-bad
step eco_clock_report make eco-clock-report
step eco_clock_report_fault make eco-clock-report-bad
step eco_scan_shift make eco-scan-shift
step eco_slvt_share make eco-check-vt
step eco_floorplan make eco-check-floorplan
step eco_bonding make eco-bonding
step eco_fourstate make eco-fourstate
step eco_fourstate_fault make eco-fourstate-bad

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
