#!/usr/bin/env bash
# Continuous-integration checks; each step runs even after another fails, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-6}

# CI stops at placement, so the top takes lane views estimated from the placed lane in every step.
export LANE_VIEW_SOURCE=placed
passed=0
failed=0
failures=""
mkdir -p build/ci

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
  "$@" > "build/ci/$name.log" 2>&1
  record_result "$name" $?
  echo "  $((SECONDS - start)) s"
  tail -n 4 "build/ci/$name.log"
}

# A sign-off run passes when its verdict is not FAIL or ERROR
signoff_step() {
  signoff run "$@" -j "$cores"
  local status=$?
  return $status
}

# Function: bench and coverage on the RTL of both levels, mutants at the top
step top_function signoff_step signoff/rtmr_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
step lane_function signoff_step signoff/rtmr_lane.toml --only lock,design,bench,coverage --out build/ci/signoff_lane

# Proof of the sideband counts, and its bad case
step proof make proof
step proof_fault make proof-bad

# Proof of the parser's Gen2 split, with its bad case
step parser_split make proof-parser

# Four-state simulation, and its check seen to fail without the half-domain reset
step fourstate ./scripts/fourstate.sh
step fourstate_fault ./scripts/fourstate.sh fault

# Lane flow through placement, then the top through placement on the lane's views
step lane_place make lane-place
step top_place make top-place

# Constraints and taps before routing
step lane_early signoff_step signoff/rtmr_lane.toml --early build/rtmr_lane/5_place.odb --out build/ci/early_lane
step top_early signoff_step signoff/rtmr_top.toml --early build/rtmr_top/5_place.odb --out build/ci/early_top

# Floorplan and scan targets, and the check seen to fail on a bad input
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-bad

# Flow checks seen to stop on an unmatched name, an unconstrained endpoint, an illegal macro and an unconnected supply
step flow_faults make flow-faults

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
if [ -n "$openings" ]; then
  echo "open, listed in signoff/pending:$openings"
fi
echo "ci: $passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
