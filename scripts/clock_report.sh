#!/bin/bash
# Per-clock report of the flat rtmr_top in functional mode, slow and fast
#
#   scripts/clock_report.sh [--lane DIR] [--top DIR] [--out DIR] [--dev] [--copy u_laneK=DIR]
#
# --copy gives one lane copy the parasitics DIR/slow.spef and DIR/fast.spef instead of the lane's own.
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source "$root/scripts/flat_timing.sh"

arguments=()
copy=""
while [ $# -gt 0 ]; do
  case $1 in
    --copy) copy=$2; shift 2 ;;
    *) arguments+=("$1"); shift ;;
  esac
done
parse_inputs clock "${arguments[@]}"

if [ -n "$copy" ]; then
  copy_name=${copy%%=*}
  copy_dir=${copy#*=}
  case $copy_name in
    u_lane[0-3]) ;;
    *) echo "FAIL: --copy names u_lane0 to u_lane3, not $copy_name" >&2; exit 2 ;;
  esac
fi

# Sessions
for corner in slow fast; do
  if [ -n "$copy" ]; then
    export FLAT_SPEF_$copy_name=$copy_dir/$corner.spef
  fi
  run_session "$root/scripts/clock_report.tcl" $corner func "$out/$corner" &
done
wait

# Table of both corners
rm -f "$out/clock_table.rst"
python3 "$root/scripts/clock_table.py" --slow "$out/slow" --fast "$out/fast" --out "$out/clock_table.rst" \
  2> "$out/clock_table.log"
table_status=$?

# Verdict
status=0
for corner in slow fast; do
  report=$out/$corner/clock_report.txt
  echo "== $corner"
  if ! grep -q "^CLOCK REPORT PASS" "$out/$corner/sta.log" || [ "$(cat "$out/$corner/status")" != 0 ]; then
    status=1
    grep -E "^FAIL|^Error" "$out/$corner/sta.log" || echo "FAIL: no verdict, see $out/$corner/sta.log"
  fi
  [ -s "$report" ] && sed -n '/^Insertion/,/^CLOCK REPORT/p' "$report"
done
echo "== table, $out/clock_table.rst"
cat "$out/clock_table.log"
[ $table_status = 0 ] || status=1
[ $development = 1 ] && echo "DEVELOPMENT RUN: placed top without parasitics, not a sign-off result"
[ $status = 0 ] && echo "CLOCK REPORT PASS" || echo "CLOCK REPORT FAIL"
exit $status
