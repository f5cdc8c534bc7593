#!/usr/bin/env bash
# Four-state simulation of rtmr_top in Icarus: no control output may be unknown after reset.
# DESIGN_JSON names another design file (the ECO's patched copy), FOURSTATE_OUT another output folder.
# With "fault" as the first argument the half-domain reset is never applied, and the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}")

iverilog -g2012 -gsupported-assertions -o "$out/fourstate.vvp" -s rtmr_fourstate_tb \
  tests/fourstate/rtmr_fourstate_tb.v $files tests/fourstate/kit_cells.v \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv 2>&1 | grep -v "sorry: constant selects" || true
test -s "$out/fourstate.vvp"

if [ "${1:-}" = "fault" ]; then
  vvp -n "$out/fourstate.vvp" +skip_half_reset > "$out/fault.log"
  tail -2 "$out/fault.log"
  if grep -q "^FOURSTATE FAIL$" "$out/fault.log"; then
    echo "fourstate fault: detected"
    exit 0
  fi
  echo "fourstate fault: not detected"
  exit 1
fi

vvp -n "$out/fourstate.vvp" > "$out/run.log"
tail -2 "$out/run.log"
grep -q "^FOURSTATE PASS$" "$out/run.log"
