#!/usr/bin/env bash
# ============================================================================
# release_run.sh : release run of one commit in a fresh clone
# ============================================================================
# Usage: scripts/release_run.sh COMMIT CLONE BUILD [SEED]
#
# Clones this repository at COMMIT into CLONE (which must not exist), links
# CLONE/build to BUILD (which must be empty or absent) and runs
#   make signoff SIGNOFF_ARGS=--record
# there, then the release bars in a run of their own, then make views-check.
#
# SEED, when given, is the build folder of an earlier run. Its flow stages
# (results, logs, reports, objects, plan, stamps; never the views) are
# copied into BUILD first. The flow's stages are redone when the content of
# their inputs changes; results of earlier stages are inputs by date, and
# every copied file gets the date of the copy, after the checkout, so that
# make takes a stage as current when its inputs are unchanged. Content checksums of BUILD before and after
# the run (before.sum, after.sum beside the log) show what the run rebuilt.
#
# Everything goes to CLONE/release/ : release.log, the checksums, and the
# exit status of each step (status.txt). The script stops at nothing: each
# step runs, and status.txt says which failed.
set -u
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 COMMIT CLONE BUILD [SEED]"; exit 2
fi
commit=$1; clone=$2; build=$3; seed=${4:-}
origin=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel) || exit 2

test ! -e "$clone" || { echo "release_run: $clone exists"; exit 2; }
if [ -e "$build" ] && [ -n "$(ls -A "$build")" ]; then
  echo "release_run: $build is not empty"; exit 2
fi
if [ -n "$seed" ]; then
  test -d "$seed/flow/results" || { echo "release_run: no flow results in $seed"; exit 2; }
fi

git clone -q "$origin" "$clone" && git -C "$clone" checkout -q "$commit" || exit 2
mkdir -p "$build" "$clone/release"
ln -sfn "$build" "$clone/build"
out=$clone/release
exec > >(tee -a "$out/release.log") 2>&1

echo "release_run: $(git -C "$clone" rev-parse HEAD) in $clone, build $build, seed ${seed:-none}, $(date -u)"

checksums() {
  (cd "$build" && find . -type f ! -path './signoff/*' -print0 | sort -z | xargs -0 -r sha256sum) > "$1"
}

if [ -n "$seed" ]; then
  mkdir -p "$build/flow"
  rsync -a --exclude views "$seed/flow/" "$build/flow/" || exit 2
  stamp=$(date +%s)
  find "$build" -exec touch -h -d "@$stamp" {} + || exit 2
fi
checksums "$out/before.sum"

cd "$clone" || exit 2
step() {
  local name=$1; shift
  local start; start=$(date +%s)
  echo "release_run: step $name: $*  ($(date -u))"
  "$@"
  local rc=$?
  echo "$name $rc $(( $(date +%s) - start ))" >> "$out/status.txt"
  echo "release_run: step $name ended with $rc after $(( $(date +%s) - start )) s"
}

step signoff make signoff SIGNOFF_ARGS=--record
checksums "$out/after.sum"
step bars signoff run signoff/saker_irc.toml -D variant=base --release -j 8 --out build/signoff/release
step views_check make views-check FLOW_VARIANT=base
echo "release_run: done $(date -u)"
cat "$out/status.txt"
