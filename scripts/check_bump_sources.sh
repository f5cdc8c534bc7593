#!/usr/bin/env bash
# Fails when the IR sources in the top's sign-off configuration differ from the bumps that the
# power grid stage placed. Usage: scripts/check_bump_sources.sh BUMPS_TXT [TOML]
set -euo pipefail
bumps=$1
toml=${2:-signoff/rtmr_top.common.toml}
scratch=$(mktemp)
trap 'rm -f "$scratch"' EXIT
cp "$toml" "$scratch"
"$(dirname "$0")/bump_sources.py" "$bumps" "$scratch" > /dev/null
if ! diff -u "$toml" "$scratch"; then
  echo "FAIL: the power sources in $toml are not the bumps of $bumps; run scripts/bump_sources.py"
  exit 1
fi
echo "PASS: $toml lists the $(wc -l < "$bumps") bump points of $bumps"
