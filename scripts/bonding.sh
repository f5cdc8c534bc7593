#!/bin/bash
# Bonding round trip on the top-level bench: lane status register to lane command register, limit 6 clk_core cycles.
# Usage: scripts/bonding.sh [RTL_DIR [OUT_DIR]]. The RTL directory defaults to rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${1:-rtl}
OUT=${2:-build/bench/bonding}
mkdir -p "$OUT"

RTL_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL_DIR/#g")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -j 3 -CFLAGS -O1 --Mdir "$OUT/obj" --top-module rtmr_bond_tb -o bond_bench \
  -Imodel -Itb -Itests/cases \
  $RTL_FILES tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/rtmr_cell_models.sv \
  model/rtmr_model_pkg.sv tb/rtmr_model_check.sv tb/rtmr_tb.sv tb/rtmr_bond_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; echo "BONDING FAIL: the bench did not build"; exit 1; }

# Training from reset, the Gen3 switch and back, and retrains after lock losses
status=0
for test in bonding lock; do
  "$OUT/obj/bond_bench" +test=$test +period_ns=1 > "$OUT/$test.log" 2>&1 || true
  echo "test=$test"
  grep -E "^ERROR at" "$OUT/$test.log" | head -8 || true
  grep -E "^lane  |^ +[0-9]+ +[0-9]+ |^ERROR: lane|^BENCH|^BONDING" "$OUT/$test.log" || true
  if ! grep -q "^BENCH PASS" "$OUT/$test.log" || ! grep -q "^BONDING PASS" "$OUT/$test.log"; then
    echo "bonding: test=$test failed, see $OUT/$test.log"
    status=1
  fi
done
exit $status
