#!/usr/bin/env bash
# Compares two builds of one commit: every stage database and netlist of both levels by checksum,
# the parasitics without their date line, and the GDS of both levels by strmcmp.
#   scripts/compare_builds.sh BUILD_A BUILD_B
# Prints one line a file and passes only when every file is present in both and the same.
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: $0 BUILD_A BUILD_B" >&2; exit 2; }
first=$1
second=$2
different=0
compared=0

sum_of() {
  case $1 in
    *.spef) grep -v '^\*DATE' "$1" | md5sum | cut -d' ' -f1 ;;
    *) md5sum < "$1" | cut -d' ' -f1 ;;
  esac
}

for level in rtmr_lane rtmr_top; do
  files=$(cd "$first/$level" && ls 1_synth.v [0-9]*.odb [0-9]*.spef final.odb final.v 2>/dev/null)
  [ -n "$files" ] || { echo "$level: no stage files in $first"; different=$((different + 1)); continue; }
  for file in $files; do
    compared=$((compared + 1))
    if [ ! -f "$second/$level/$file" ]; then
      echo "$level/$file: missing in $second"
      different=$((different + 1))
      continue
    fi
    a=$(sum_of "$first/$level/$file")
    b=$(sum_of "$second/$level/$file")
    if [ "$a" = "$b" ]; then
      printf '%-32s same      %s\n' "$level/$file" "$a"
    else
      printf '%-32s DIFFERENT %s %s\n' "$level/$file" "$a" "$b"
      different=$((different + 1))
    fi
  done
  compared=$((compared + 1))
  if strmcmp "$first/$level/final.gds" "$second/$level/final.gds" > /dev/null 2>&1; then
    printf '%-32s same layout (strmcmp)\n' "$level/final.gds"
  else
    printf '%-32s DIFFERENT layout (strmcmp)\n' "$level/final.gds"
    different=$((different + 1))
  fi
done
echo "compare_builds: $compared compared, $different different"
[ "$different" -eq 0 ]
