#!/bin/bash
# The clock report must fail when the clk_core tree of one lane copy (u_lane2) is slowed.
# Takes the arguments of scripts/clock_report.sh.
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
source "$root/scripts/flat_timing.sh"
parse_inputs clock_report_bad "$@"

# Slowed parasitics
# The root net of the lane's clk_core tree takes 40 times its resistance, which puts u_lane2's
# clk_core sinks well over 100 ps behind the other copies.
bad=$out/spef
mkdir -p "$bad"
for corner in slow fast; do
  source_spef=lane_spef_$corner
  python3 "$root/tests/cases/clock_report_bad/slow_clock_net.py" "${!source_spef}" "$bad/$corner.spef" || exit 1
done

"$root/scripts/clock_report.sh" "$@" --out "$out/report" --copy u_lane2="$bad" > "$out/report.log" 2>&1
status=$?
cat "$out/report.log"

if [ $status = 0 ]; then
  echo "FAIL: the clock report passed with u_lane2 slowed"
  exit 1
fi
if ! grep -q "^FAIL: clk_core skew .* latest u_lane2/" "$out/report.log"; then
  echo "FAIL: the clock report failed, but not on the clk_core skew of u_lane2"
  exit 1
fi
echo "PASS: the clock report failed on the slowed lane copy"
