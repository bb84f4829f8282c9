#!/bin/bash
# usage: scripts/restart_sweep.sh BENCH TEST FIRST LAST [JOBS] [LOGS]
# runs the bench binary over a range of seeds and prints one line a seed:
# test, seed, verdict and the worst restart latency in percent of two intervals
set -uo pipefail
cd "$(dirname "$0")/.."

bench=$1
test=$2
first=$3
last=$4
jobs=${5:-5}
logs=${6:-build/sweep_$test}

if [ ! -x "$bench" ]; then
  echo "no bench binary at $bench" >&2
  exit 2
fi
mkdir -p "$logs"

one() {
  local log=$logs/${test}_$1.log
  prlimit --stack=1000000000 "$bench" +test="$test" +seed="$1" +period_ns=7.518 >"$log" 2>&1
  local code=$?
  local worst
  worst=$(grep -o '[0-9.]*% of two resync intervals' "$log" | sort -n | tail -1 | cut -d% -f1)

  # a run without its pass line or without a restart figure is a miss
  local verdict=PASS
  if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || [ -z "$worst" ]; then
    verdict=FAIL
  fi
  echo "$test $1 $verdict ${worst:-none}"
}
export -f one
export bench test logs

seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'one {}' | sort -k2,2n | tee "$logs/summary.txt"

misses=$(grep -c ' FAIL ' "$logs/summary.txt")
worst=$(sort -k4,4n "$logs/summary.txt" | tail -1)
echo "runs $((last - first + 1)), misses $misses, worst: $worst"
[ "$misses" -eq 0 ]
