#!/usr/bin/env bash
# Fails unless every clock net of the ECO's database has the wires that it has in the released
# database. Usage: scripts/clock_wires.sh RELEASED.odb ECO.odb OUT_DIR
# With --bad, the ECO's database first loses the wire of one clock net, and the comparison must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = --bad ]; then bad=1; shift; fi
[ $# -eq 3 ] || { echo "usage: $0 [--bad] RELEASED.odb ECO.odb OUT_DIR"; exit 2; }
released=$1
eco=$2
out=$3
mkdir -p "$out"

signatures() {
  DATABASE=$1 SIGNATURES=$2 "${@:3}" openroad -exit -no_init -log "$2.log" scripts/clock_wires.tcl > /dev/null 2>&1 \
    && [ -s "$2" ] || { echo "FAIL: no clock wire signatures from $1 (see $2.log)"; exit 1; }
}

signatures "$released" "$out/released.txt"
if [ $bad -eq 1 ]; then
  victim=$(awk '$2 > 0 && /north/ { print $1; exit }' "$out/released.txt")
  signatures "$eco" "$out/eco.txt" env DAMAGE="$victim" DAMAGED="$out/damaged.odb"
else
  signatures "$eco" "$out/eco.txt"
fi

total=$(wc -l < "$out/released.txt")
moved=$(diff <(sort "$out/released.txt") <(sort "$out/eco.txt") | grep -c '^<')
if [ "$moved" -eq 0 ] && [ "$(wc -l < "$out/eco.txt")" -eq "$total" ]; then
  result=0
  echo "PASS: all $total clock nets keep their wires"
else
  result=1
  echo "FAIL: $moved of $total clock nets differ:"
  diff <(sort "$out/released.txt") <(sort "$out/eco.txt") | grep '^<' | cut -d' ' -f2 | head -20
fi

if [ $bad -eq 1 ]; then
  [ $result -eq 1 ] && { echo "the comparison failed on a clock net without its wire ($victim), as it must"; exit 0; }
  echo "the comparison passed a clock net without its wire ($victim)"
  exit 1
fi
exit $result
