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

# The top's mutants take most of the time (897 s of 31 minutes on a quiet
# machine at commit 4dc244a), so that step runs beside the others, and its
# output follows theirs.
echo "== signoff_step top_function (beside the steps below)"
( if signoff_step top_function signoff/tsd_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function; then
    exit 0
  fi
  exit 1 ) > build/ci/top_function.out 2>&1 &
top_function=$!
step signoff_step group_function signoff/tsd_group.toml --only lock,design,bench,coverage --out build/ci/group_function
step make ci_place
step make check_floorplan
step signoff_step group_early signoff/tsd_group.toml --early build/tsd_group/ci/3_place.odb --out build/ci/group_early
step signoff_step top_early signoff/tsd_top.toml --early build/tsd_top/ci/1_synth.v --out build/ci/top_early

echo "== signoff_step top_function (output)"
if ! wait "$top_function"; then
  cat build/ci/top_function.out
  echo "== FAILED: signoff_step top_function"
  status=1
else
  cat build/ci/top_function.out
fi

exit $status
