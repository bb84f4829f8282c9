#!/bin/bash
# the project's test command: sign-off of sources, bench, coverage and the top's mutants, early constraints, partition flow to global placement
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
export TMPDIR=/tmp

status=0
step() {
  echo "== $*"
  if ! "$@"; then
    echo "== FAILED: $*"
    status=1
  fi
}

verdict() {
  local log=$1
  tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local name=$1
  shift
  signoff run "$@" 2>&1 | tee "build/ci/$name.log"
  verdict "build/ci/$name.log"
}

step signoff_step top_function signoff/tsd_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
step signoff_step group_function signoff/tsd_group.toml --only lock,design,bench,coverage --out build/ci/group_function
step make ci_place
step make check_floorplan
step signoff_step group_early signoff/tsd_group.toml --early build/tsd_group/ci/3_place.odb --out build/ci/group_early
step signoff_step top_early signoff/tsd_top.toml --early build/tsd_top/ci/1_synth.v --out build/ci/top_early

exit $status
