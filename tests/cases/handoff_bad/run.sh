#!/bin/bash
# The hand-off read-back must reject a damaged copy of the lane's views, one fault at a time.
# Usage: run.sh HANDOFF_DIR OUT_DIR
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
handoff=$(cd "$1" && pwd)
out=$2
level=rtmr_lane
python=${PYTHON_EXE:-python3}

# fault: damaged view, and the read-back line that must fail
faults=(
  "liberty_cut:${level}_SS.lib:${level}_SS.lib"
  "netlist_line:${level}.v:func SS"
  "sdc_source:${level}.func.FF.sdc:${level}.func.FF.sdc"
  "spef_missing:${level}_FF.spef:file list"
)

missed=0
for entry in "${faults[@]}"; do
  IFS=: read -r fault view expected <<< "$entry"
  copy=$out/$fault/handoff
  rm -rf "$out/$fault"
  mkdir -p "$copy"
  for file in "$handoff"/*; do ln -s "$file" "$copy/$(basename "$file")"; done
  rm "$copy/$view"

  case $fault in
    liberty_cut)
      # The first half of the file, as from a transfer that broke off
      head -c $(( $(stat -L -c %s "$handoff/$view") / 2 )) "$handoff/$view" > "$copy/$view" ;;
    netlist_line)
      # The first instance loses its closing parenthesis.
      awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { start = 1 }
           start && !done && /\);$/ { sub(/\);$/, ";"); done = 1 } { print }' \
        "$handoff/$view" > "$copy/$view" ;;
    sdc_source)
      # The level's own SDC, which sources the sign-off tool's helper file
      cp "$root/constraints/$level.func.sdc" "$copy/$view" ;;
    spef_missing)
      # Left out of the copy
      ;;
  esac
  if cmp -s "$handoff/$view" "$copy/$view"; then
    echo "FAIL $fault: the copy of $view is not damaged"
    missed=$((missed + 1))
    continue
  fi

  log=$out/$fault/check.log
  if "$python" "$root/scripts/check_handoff.py" "$level" "$copy" --logs "$out/$fault/logs" > "$log" 2>&1; then
    echo "FAIL $fault: the read-back passed with a damaged $view"
    missed=$((missed + 1))
  elif line=$(grep -m1 -E "^$level +$expected +FAIL" "$log"); then
    echo "caught $fault: $line" | cut -c1-220
  else
    echo "FAIL $fault: the read-back failed, but not on '$expected' (see $log)"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "views-bad: $missed of ${#faults[@]} damaged views passed the read-back"
  exit 1
fi
echo "views-bad: the read-back rejected all ${#faults[@]} damaged views, as it must"
