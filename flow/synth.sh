#!/bin/bash
# usage: flow/synth.sh LEVEL BUILD RTL...
# ORFS synthesis of one level, run afresh in BUILD/orfs
set -euo pipefail
level=$1
build=$2
shift 2
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done

rm -rf "$build/orfs"
mkdir -p "$build/logs"
work=$(realpath "$build")/orfs
env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$PWD/flow/$level/config.mk" WORK_HOME="$work" \
  TSD_ROOT="$PWD" TSD_RTL="${rtl[*]}" NUM_CORES="${NUM_CORES:-6}" \
  "$work/results/ihp-sg13g2/$level/base/1_2_yosys.v" > "$build/logs/1_synth.log" 2>&1 \
  || { tail -30 "$build/logs/1_synth.log"; exit 1; }

cp "$build/orfs/results/ihp-sg13g2/$level/base/1_2_yosys.v" "$build/1_synth.v"
cp "$build/orfs/reports/ihp-sg13g2/$level/base/synth_stat.txt" "$build/synth_stat.txt"
