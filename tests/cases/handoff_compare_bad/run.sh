#!/bin/bash
# The comparison of the hand-off read-back with sign-off must fail, one fault at a time, on
#   moved_figure: a sign-off report whose shift-mode hold at FF is moved by twice the tolerance, as
#     a port delay counted from another register moves it;
#   other_corner: a hand-off whose shift-mode SDC at FF is the one written at SS, so that its port
#     delays count from the register that sign-off chose at SS (this is how 1.0's single SDC went
#     wrong at FF).
# Usage: run.sh LEVEL HANDOFF_DIR READBACK_SLACKS SIGNOFF_DIR OUT_DIR
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
level=$1
handoff=$(cd "$2" && pwd)
readback=$3
signoff=$(cd "$4" && pwd)
out=$5
python=${PYTHON_EXE:-python3}
tolerance=${TOLERANCE:-1}

# fault: the line of the comparison that must fail, alone
faults=(
  "moved_figure:shift FF"
  "other_corner:pins shift FF"
)

missed=0
for entry in "${faults[@]}"; do
  IFS=: read -r fault expected <<< "$entry"
  # Copies of the hand-off and report folders, each file a link to the real one
  copy=$out/$fault
  rm -rf "$copy"
  mkdir -p "$copy/handoff" "$copy/signoff"
  for file in "$handoff"/*; do ln -s "$file" "$copy/handoff/$(basename "$file")"; done
  ln -s "$signoff/timing" "$copy/signoff/timing"
  ln -s "$signoff/report.json" "$copy/signoff/report.json"

  case $fault in
    moved_figure)
      rm "$copy/signoff/report.json"
      "$python" - "$signoff/report.json" "$copy/signoff/report.json" "$tolerance" <<'PYTHON' || exit 1
import json, sys
source, target, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
report = json.load(open(source))
figure = "hold_slack_shift_FF_ns"
before = report["figures"][figure]
report["figures"][figure] = before + 2 * tolerance / 1000
json.dump(report, open(target, "w"), indent=1)
print(f"moved_figure: {figure} {before * 1000:.1f} ps in sign-off's report, {report['figures'][figure] * 1000:.1f} ps in the copy")
PYTHON
      ;;
    other_corner)
      rm "$copy/handoff/$level.shift.FF.sdc"
      cp "$handoff/$level.shift.SS.sdc" "$copy/handoff/$level.shift.FF.sdc"
      if cmp -s "$handoff/$level.shift.SS.sdc" "$handoff/$level.shift.FF.sdc"; then
        echo "FAIL $fault: the SDCs at SS and FF are alike, so the copy is not damaged"
        missed=$((missed + 1))
        continue
      fi ;;
  esac

  log=$copy/compare.log
  if "$python" "$root/scripts/compare_handoff.py" "$level" "$copy/handoff" "$readback" "$copy/signoff" \
      --tolerance "$tolerance" > "$log" 2>&1; then
    echo "FAIL $fault: the comparison passed (see $log)"
    missed=$((missed + 1))
  elif line=$(grep -m1 -E "^$level +$expected +FAIL" "$log") && [ "$(grep -c ' FAIL ' "$log")" -eq 1 ]; then
    echo "caught $fault: $line" | cut -c1-260
  else
    echo "FAIL $fault: the comparison failed, but not on '$expected' alone (see $log)"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "handoff-compare-bad: $missed of ${#faults[@]} faults passed the comparison"
  exit 1
fi
echo "handoff-compare-bad: the comparison rejected all ${#faults[@]} faults, as it must"
