#!/usr/bin/env bash
# Scan shift simulation of the final netlists, one level or the top with its four lanes
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: $0 [--lane NETLIST TABLE] [--top NETLIST TABLE] [--out DIR] [--seed N] [--timeout SECONDS]" >&2
  echo "A netlist is a Verilog file or an OpenROAD database (.odb)." >&2
  exit 2
}

fail() {
  echo "ERROR $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

lane_netlist=""
lane_table=""
top_netlist=""
top_table=""
out=$root/build/scan-sim/run
seed=1
timeout=1800
while [ $# -gt 0 ]; do
  case "$1" in
    --lane) [ $# -ge 3 ] || usage; lane_netlist=$2; lane_table=$3; shift 3 ;;
    --top) [ $# -ge 3 ] || usage; top_netlist=$2; top_table=$3; shift 3 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --seed) [ $# -ge 2 ] || usage; seed=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; timeout=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$lane_netlist$top_netlist" ] || usage
for file in $lane_netlist $lane_table $top_netlist $top_table; do
  [ -s "$file" ] || fail "missing or empty input: $file"
done

mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
[ -z "$lane_netlist" ] || { lane_netlist=$(realpath "$lane_netlist"); lane_table=$(realpath "$lane_table"); }
[ -z "$top_netlist" ] || { top_netlist=$(realpath "$top_netlist"); top_table=$(realpath "$top_table"); }
cd "$root"
rm -f "$out"/samples.txt "$out"/expected.json "$out"/shift.vvp "$out"/rtmr_lane.v "$out"/rtmr_top.v

# Netlists from databases
netlist_of() {
  local source=$1 target=$2
  case "$source" in
    *.odb)
      NETLIST_DATABASE=$source NETLIST_FILE=$target \
        openroad -exit -no_init -threads 1 -log "$target.log" scripts/scan_shift_netlist.tcl > /dev/null 2>&1
      [ -s "$target" ] || fail "write_verilog of $source failed, see $target.log"
      netlist=$target ;;
    *)
      netlist=$source ;;
  esac
}
if [ -n "$lane_netlist" ]; then
  netlist_of "$lane_netlist" "$out/rtmr_lane.v"
  lane_netlist=$netlist
fi
if [ -n "$top_netlist" ]; then
  netlist_of "$top_netlist" "$out/rtmr_top.v"
  top_netlist=$netlist
fi

# Cell behaviour from the kit's Liberty, TT corner. Clock gates carry a statetable, which
# read_liberty skips, so tests/scan/cells.v models them.
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty_commands=""
for flavour in LVT RVT SLVT; do
  for file in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -s "$library_dir/asap7sc7p5t_$file" ] || fail "missing Liberty file $library_dir/asap7sc7p5t_$file"
    liberty_commands+="read_liberty -ignore_miss_func $library_dir/asap7sc7p5t_$file; "
  done
done
if [ ! -s "$out/kit_cells.v" ]; then
  yosys -q -l "$out/kit_cells.log" -p "$liberty_commands write_verilog -noattr $out/kit_cells.v.new" > /dev/null \
    && mv "$out/kit_cells.v.new" "$out/kit_cells.v" || fail "read_liberty failed, see $out/kit_cells.log"
fi

models=("$out/kit_cells.v" tests/scan/cells.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)

# Harness, pattern and expected chains
prepare_arguments=(--out "$out" --seed "$seed" --models "${models[@]}")
[ -z "$lane_netlist" ] || prepare_arguments+=(--lane "$lane_netlist" "$lane_table")
[ -z "$top_netlist" ] || prepare_arguments+=(--top "$top_netlist" "$top_table")
python3 scripts/scan_shift.py prepare "${prepare_arguments[@]}" || { echo "SCAN SHIFT FAIL"; exit 1; }

sources=("$out/scan_shift_tb.v" "${models[@]}" "$out/physical_cells.v")
[ -z "$lane_netlist" ] && [ -n "$top_netlist" ] && sources+=("$out/rtmr_lane_stub.v")
[ -z "$lane_netlist" ] || sources+=("$lane_netlist")
[ -z "$top_netlist" ] || sources+=("$top_netlist")

# Compile and shift
start=$(date +%s)
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb "${sources[@]}" > "$out/compile.log" 2>&1
[ -s "$out/shift.vvp" ] || { tail -5 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }
compiled=$(date +%s)
timeout "$timeout" vvp -n "$out/shift.vvp" > "$out/simulation.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && fail "simulation ran past $timeout s"
[ $status -eq 0 ] || { tail -5 "$out/simulation.log"; fail "vvp exited with $status"; }
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"

python3 scripts/scan_shift.py check --out "$out" > "$out/result.log" 2>&1
status=$?
cat "$out/result.log"
tail -1 "$out/result.log" | grep -qE "^SCAN SHIFT (PASS|FAIL)$" || echo "SCAN SHIFT FAIL"
[ $status -eq 0 ] || exit 1
