#!/bin/bash
# The bonding check must reject a coordinator whose command leaves through four more registers (7 cycles).
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=build/bench/bonding_slow
rm -rf "$OUT"
mkdir -p "$OUT"
cp -r rtl "$OUT/rtl"

python3 - "$OUT/rtl/rtmr_bond_coord.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
line = "  assign cmd = {retrain_q, gen3_q, state_q};\n"
assert text.count(line) == 1, "command assignment not found"
slow = """  logic [3:0] cmd_delay [4];

  always_ff @(posedge clk_core) begin
    cmd_delay[0] <= {retrain_q, gen3_q, state_q};
    cmd_delay[1] <= cmd_delay[0];
    cmd_delay[2] <= cmd_delay[1];
    cmd_delay[3] <= cmd_delay[2];
  end

  assign cmd = cmd_delay[3];
"""
open(path, "w").write(text.replace(line, slow))
PY

if scripts/bonding.sh "$OUT/rtl" "$OUT" > "$OUT/check.log" 2>&1; then
  echo "bonding_slow: the check passed a 7-cycle round trip"
  exit 1
fi
if ! grep -qE "^ERROR: lane [0-3]: round trip 7 cycles, limit 6" "$OUT/check.log"; then
  echo "bonding_slow: the check failed, but not on the round trip; see $OUT/check.log"
  exit 1
fi
grep -E "^ERROR: lane" "$OUT/check.log" | sort -u
echo "bonding_slow: the check rejects the 7-cycle round trip"
