#!/usr/bin/env bash
# Runs the placement and tree stages of both levels again through make, from one saved build, in
# fresh clones at paths of different lengths, and prints the checksum of each database.
#   scripts/repeat_stages.sh SAVED_BUILD COMMIT WORK_DIR [RUN ...]
# SAVED_BUILD is a finished build folder of COMMIT. Each RUN (default 1 2 3 4 5) gets a clone under
# WORK_DIR whose name is longer by seven characters a run, a copy of the saved build without the
# synthesis work folders, and then, each from the saved input, the stages' targets again. STAGES
# picks some of the targets (lane-place lane-cts top-place top-cts).
set -uo pipefail
[ $# -ge 3 ] || { echo "usage: $0 SAVED_BUILD COMMIT WORK_DIR [RUN ...]" >&2; exit 2; }
saved=$(cd "$1" && pwd) || exit 2
commit=$2
work=$3
shift 3
runs=${*:-1 2 3 4 5}
repository=$(cd "$(dirname "$0")/.." && pwd)

# target, files removed ahead of it, database whose checksum is listed
stages=(
  "lane-place rtmr_lane/5_place.odb rtmr_lane/5_place.odb"
  "lane-cts rtmr_lane/6_cts.odb rtmr_lane/6_cts.odb"
  "top-place rtmr_top/5_place.odb rtmr_top/5_place.odb"
  "top-cts rtmr_top/6_1_tree.odb,rtmr_top/6_cts.odb rtmr_top/6_1_tree.odb,rtmr_top/6_cts.odb"
)

status=0
for run in $runs; do
  clone=$work/repeat$(printf '%*s' $((7 * run)) '' | tr ' ' x)_$run
  rm -rf "$clone"
  git clone -q "$repository" "$clone" && git -C "$clone" checkout -q "$commit" || exit 2
  for stage in "${stages[@]}"; do
    read -r target removed databases <<< "$stage"
    if [ -n "${STAGES:-}" ] && [[ " $STAGES " != *" $target "* ]]; then continue; fi
    rm -rf "$clone/build"
    mkdir -p "$clone/build"
    levels="rtmr_lane rtmr_top"
    [ "${target%%-*}" = lane ] && levels=rtmr_lane
    for level in $levels; do
      rsync -a --exclude orfs --exclude handoff "$saved/$level" "$clone/build/"
    done
    for file in ${removed//,/ }; do rm -f "$clone/build/$file"; done
    if ! make -C "$clone" "$target" > "$clone/$target.log" 2>&1; then
      echo "run $run $target: make failed (see $clone/$target.log)"
      status=1
      continue
    fi
    for database in ${databases//,/ }; do
      printf 'run %s %-10s %-22s %s  %s\n' "$run" "$target" "$database" \
        "$(md5sum < "$clone/build/$database" | cut -d' ' -f1)" "${#clone}"
    done
  done
  rm -rf "$clone/build"
done
exit $status
