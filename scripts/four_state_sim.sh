#!/bin/bash
# usage: scripts/four_state_sim.sh [--fault lock|float]
# Resets the RTL in Icarus and checks that no control output is unknown after it.
set -uo pipefail
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/dft_sim/four_state
plusargs=()
if [ "${1:-}" = "--fault" ]; then
  plusargs+=("+fault=${2:?}")
  work=build/dft_sim/four_state_$2
  echo "fault injected: $2"
fi
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$*"
  echo "FOUR STATE FAIL"
  exit 1
}

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "no file list in design.json"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the SRAM model's functional view, without its timing checks
iverilog -g2012 -DFUNCTIONAL -o "$work/tsd_four_state_tb.vvp" -s tsd_four_state_tb \
  tests/four_state/tsd_four_state_tb.sv $rtl \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/iverilog.log" 2>&1 || { cat "$work/iverilog.log"; fail "iverilog failed"; }

vvp -n "$work/tsd_four_state_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$work/sim.log"
echo "finished in $((SECONDS - start)) s"

grep -q '^four-state: every control output known, every group out of reset' "$work/sim.log" \
  || fail "see $work/sim.log"
echo "FOUR STATE PASS"
