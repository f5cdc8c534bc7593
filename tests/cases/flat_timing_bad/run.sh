#!/bin/bash
# Flat timing must fail when the clk_core tree of one lane copy (u_lane2) is slowed.
# Takes the arguments of scripts/flat_timing.sh.
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
source "$root/scripts/flat_timing.sh"
parse_inputs flat_timing_bad "$@"

# Slowed parasitics, as in the clock report's bad case: the lane's clk_core root net takes 40 times
# its resistance, so u_lane2's clk_core registers clock well over 100 ps late.
bad=$out/spef
mkdir -p "$bad"
for corner in slow fast; do
  source_spef=lane_spef_$corner
  python3 "$root/tests/cases/clock_report_bad/slow_clock_net.py" "${!source_spef}" "$bad/$corner.spef" || exit 1
done

status=0
for corner in slow fast; do
  FLAT_SPEF_u_lane2=$bad/$corner.spef run_session "$root/scripts/flat_timing.tcl" $corner func "$out/func/$corner" &
done
wait

failed=0
for corner in slow fast; do
  line=$(grep "^FLAT " "$out/func/$corner/sta.log" 2>/dev/null)
  if [ -z "$line" ] || [ "$(cat "$out/func/$corner/status" 2>/dev/null)" != 0 ]; then
    echo "FAIL: the $corner session did not finish: $(grep -m1 -i '^error' "$out/func/$corner/sta.log")"
    exit 1
  fi
  echo "$corner: $line"
  if awk -v line="$line" 'BEGIN { split(line, f, " "); exit !(f[3] < 0 || f[8] < 0) }'; then
    failed=1
  fi
done

if [ $failed = 0 ]; then
  echo "FAIL: flat timing passed with u_lane2's clock slowed"
  exit 1
fi
echo "PASS: flat timing failed on the slowed lane copy"
