#!/usr/bin/env bash
# Prove that a Gen2 header never lies above bit 29 of a written parser slice, then fail it on a bad aligner
set -uo pipefail

if [ $# -ne 2 ] || [ ! -d "$1" ]; then
  echo "usage: $0 RTL_DIR OUT_DIR" >&2
  exit 2
fi
rtl=$(realpath "$1")
mkdir -p "$2" && out=$(realpath "$2") || exit 2
here=$(cd "$(dirname "$0")" && pwd)

# run_sby RTL_DIR WORKDIR: sets status to the first word of sby's status file
run_sby() {
  (cd "$here" && LANE_RTL=$1 timeout -s KILL 600 sby -f -d "$2" parser_split.sby) > "$2.log" 2>&1
  status=$(awk 'NR == 1 { print $1 }' "$2/status" 2>/dev/null)
  : "${status:=MISSING}"
  grep -E 'summary: |DONE' "$2.log" | sed 's/^SBY *[0-9:]* //'
}

run_sby "$rtl" "$out/proof"
if [ "$status" != PASS ]; then
  echo "parser_split: proof gave $status (see $out/proof.log)"
  exit 1
fi

# A step that overshoots the block by three bits takes the candidate to bit 67 or 68 of it, where the
# split wraps past bit 29.
bad=$out/bad.rtl
rm -rf "$bad" && cp -r "$rtl" "$bad" || exit 2
sed -i "s/q_keep = (q >= 7'd34) ? q - 7'd34 : q + 7'd32;/q_keep = (q >= 7'd34) ? q - 7'd34 : q + 7'd35;/" "$bad/rtmr_block_aligner.sv"
if cmp -s "$rtl/rtmr_block_aligner.sv" "$bad/rtmr_block_aligner.sv"; then
  echo "parser_split: step rule of the bad case not found"
  exit 1
fi
run_sby "$bad" "$out/bad"
if [ "$status" = FAIL ] && [ -f "$out/bad/engine_0/trace.vcd" ] && grep -q "failed assertion .*gen2_candidate_in_block" "$out/bad.log"; then
  echo "parser_split: proof passed, and the overshooting step was caught"
  exit 0
fi
echo "parser_split: the overshooting step gave $status (see $out/bad.log)"
exit 1
