#!/usr/bin/env bash
# Sign-off build: both levels to GDS, the sign-off command on each, and the project's own checks.
# Each step runs even after another fails, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."


passed=0
failed=0
failures=""
log_dir=build/signoff_logs
mkdir -p "$log_dir"

# Open items of the project's own checks: a row of signoff/pending whose key (no colon) is a step's
# name. Such a step is still run and printed, and counts as open while it fails. A listed step that
# passes fails, because its row must then go.
listed() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}
opened=0
openings=""

record_result() {
  local name=$1 status=$2
  local reason
  if reason=$(listed "$name"); then
    if [ "$status" -eq 0 ]; then
      failed=$((failed + 1))
      failures="$failures $name"
      echo "FAIL $name: passes, but signoff/pending still lists it"
    else
      opened=$((opened + 1))
      openings="$openings $name"
      echo "OPEN $name (signoff/pending: $reason)"
    fi
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1
  record_result "$name" $?
  echo "  $((SECONDS - start)) s"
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
  wait "${background[$name]}"
  record_result "$name" $?
  tail -n 4 "$log_dir/$name.log"
}

# Layout of both levels
# The lane is signed off while the top is built on the routed lane's views. Sign-off runs take
# four threads each beside the flow's pinned count.
step lane_layout make lane-final lane-views
start_step lane_signoff signoff run signoff/rtmr_lane.toml -j 4 --record
step top_layout make top-final top-views LANE_VIEW_SOURCE=routed
start_step top_signoff signoff run signoff/rtmr_top.toml -j 4 --record

# Proof of the sideband counts, and its bad case
step proof make proof
step proof_fault make proof-bad

# Proof of the parser's Gen2 split, with its bad case
step parser_split make proof-parser
wait_step lane_signoff
wait_step top_signoff

# Hand-off read-back must reject damaged views
step views_fault make views-bad

# Each level's hand-off, read back, against its sign-off
step lane_handoff_compare make lane-handoff-compare
step top_handoff_compare make top-handoff-compare
step handoff_compare_fault make handoff-compare-bad

# Own checks on the final netlists and parasitics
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

# Hold at FF: the last flow session's slack beside sign-off's, and the margins above them
step hold_table make hold-table
step hold_table_fault make hold-table-bad

# Pictures of both final levels with the spare cells highlighted
step pictures make picture-spares

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
if [ -n "$openings" ]; then
  echo "open, listed in signoff/pending:$openings"
fi
echo "signoff: $passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
