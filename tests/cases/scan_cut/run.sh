#!/usr/bin/env bash
# The shift must fail on a lane netlist with one chain cut
set -uo pipefail

if [ $# -ne 2 ] || [ ! -s "$1" ] || [ ! -s "$2" ]; then
  echo "usage: $0 LANE_NETLIST LANE_TABLE" >&2
  exit 2
fi
netlist=$(realpath "$1")
table=$(realpath "$2")
cd "$(dirname "$0")/../../.."
out=build/scan-sim/scan_cut
mkdir -p "$out"
rm -f "$out/rtmr_lane.v" "$out/rtmr_lane_cut.v"

if [[ "$netlist" == *.odb ]]; then
  NETLIST_DATABASE=$netlist NETLIST_FILE=$out/rtmr_lane.v \
    openroad -exit -no_init -threads 1 -log "$out/rtmr_lane.v.log" scripts/scan_shift_netlist.tcl > /dev/null 2>&1
  netlist=$out/rtmr_lane.v
fi

python3 tests/cases/scan_cut/cut_chain.py "$netlist" "$table" "$out/rtmr_lane_cut.v" --chain 3 || exit 1

scripts/scan_shift.sh --lane "$out/rtmr_lane_cut.v" "$table" --out "$out/run" > "$out/shift.log" 2>&1
status=$?
cat "$out/shift.log"

if [ $status -eq 1 ] && grep -q "^SCAN SHIFT FAIL$" "$out/shift.log" && grep -qE "^ +3 .*FAIL" "$out/shift.log"; then
  echo "scan_cut: the cut chain was caught"
  exit 0
fi
echo "scan_cut: the cut chain was not caught"
exit 1
