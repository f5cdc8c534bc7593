#!/bin/bash
# The clock table must fail on one crossing over 60 ps and on a crossing it cannot classify.
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
case_dir=$root/tests/cases/clock_table_bad
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

table() {
  rm -f "$scratch/table.rst"
  python3 "$root/scripts/clock_table.py" --slow "$1" --fast "$1" --out "$scratch/table.rst" 2> "$scratch/table.log"
  status=$?
  cat "$scratch/table.log"
}

# Crossing over the limit
# The pair is an excerpt of an SS report, read as both corners. Its only miss is the u_lane1 RX
# gearbox pair at 64.1 ps, so the table must name that class once per corner and nothing else.
table "$case_dir"
misses=$(grep -c "^FAIL:" "$scratch/table.log")
expected=$(grep -cE "^FAIL: u_lane1 RX gearbox crossings at (SS|FF): worst 64.1 ps, 1 of 1 over 60 ps" \
  "$scratch/table.log")
if [ $status != 1 ] || [ "$misses" != 2 ] || [ "$expected" != 2 ]; then
  echo "FAIL: the clock table did not fail on the u_lane1 crossing alone (exit $status)"
  exit 1
fi
if [ ! -s "$scratch/table.rst" ]; then
  echo "FAIL: the clock table wrote no table beside its failure"
  exit 1
fi

# Unclassifiable crossing
# A pair from u_lane0 to u_lane1 belongs to neither lane nor to the top.
mkdir "$scratch/unclassified"
cp "$case_dir/sinks.csv" "$case_dir/crossings.csv" "$scratch/unclassified"
echo 'u_lane0/u_capture/hold_content_q[14]$_DFFE_PP_/CLK,clk_core,u_lane1/u_up/u_rx/word_data[105]$_DFF_P_/CLK,clk_quarter,30.0,10.0,400.0,ctrunk_tap01/Y' \
  >> "$scratch/unclassified/crossings.csv"
table "$scratch/unclassified"
if [ $status != 2 ] || ! grep -q "^FAIL: .*crossings.csv, line 8: cannot classify" "$scratch/table.log"; then
  echo "FAIL: the clock table did not reject the crossing between u_lane0 and u_lane1 (exit $status)"
  exit 1
fi

echo "PASS: the clock table failed on the crossing over 60 ps and on the unclassifiable crossing"
