#!/bin/bash
# usage: scripts/scan_shift_sim.sh [--fault swap|stuck|reset]
# Flushes every scan chain of the placed top, partitions included, in Verilator.
set -uo pipefail
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=build/dft_sim/scan
fault=none
if [ "${1:-}" = "--fault" ]; then
  fault=${2:?}
  work=build/dft_sim/scan_$fault
fi
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "$*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# newest scan-stitched database of each level, a stage older than placement is stale
pick_db() {
  local build=$1
  for stage in 6_final 5_2_route 4_cts 3_place; do
    local db=$build/$stage.odb
    if [ -f "$db" ] && ! [ "$db" -ot "$build/3_place.odb" ]; then
      echo "$db"
      return
    fi
  done
}

group_db=$(pick_db build/tsd_group)
top_db=$(pick_db build/tsd_top)
[ -n "$group_db" ] || fail "no placed partition database in build/tsd_group"
[ -n "$top_db" ] || fail "no placed top database in build/tsd_top"
echo "partition: $group_db"
echo "top:       $top_db"

# netlists from the databases
for level in group top; do
  db_var=${level}_db
  cat > "$work/write_$level.tcl" <<EOF
read_db ${!db_var}
write_verilog $work/$level.v
EOF
  openroad -exit -no_init -threads 1 "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 \
    || fail "write_verilog failed on ${!db_var}, see $work/write_$level.log"
done

# chain lengths traced on the netlists as written
python3 tests/scan/trace_chains.py "$work/group.v" "$work/top.v" "$work/chains.hex" \
  || fail "chain trace failed"

# A fault goes into the simulated copy only, so that the trace above stays the
# reference: two partition chain outputs exchanged, one partition chain input
# tied low, or rst_n pulsed low in the middle of the flush.
cp "$work/group.v" "$work/group_sim.v"
cp "$work/top.v" "$work/top_sim.v"
plusargs=()
case $fault in
  none) ;;
  swap) sed -i 's/scan_out\[2\]/scan_out_swap/g; s/scan_out\[3\]/scan_out[2]/g; s/scan_out_swap/scan_out[3]/g' "$work/group_sim.v" ;;
  stuck) sed -i "s/(scan_in\[1\])/(1'b0)/g" "$work/group_sim.v" ;;
  reset) plusargs+=(+reset_cycle=1000) ;;
  *) fail "unknown fault $fault" ;;
esac
[ "$fault" = none ] || echo "fault injected: $fault"

# cell models from the typical Liberty, the clock gate written by hand
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "cell models from $liberty failed"

# build and run
verilator --binary --timing --top-module tsd_scan_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique -O1 -j 2 \
  --Mdir "$work/obj" -o tsd_scan_tb \
  "$work/cells.v" tests/scan/sg13g2_slgcp_1.v tests/scan/sram_stub.v \
  "$work/group_sim.v" "$work/top_sim.v" tests/scan/tsd_scan_tb.sv > "$work/verilator.log" 2>&1 \
  || fail "verilator build failed, see $work/verilator.log"
echo "built in $((SECONDS - start)) s"

"$work/obj/tsd_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 +chains="$work/chains.hex" "${plusargs[@]}" \
  2>&1 | tee "$work/sim.log"
echo "finished in $((SECONDS - start)) s"

grep -q '^scan shift: every chain passed' "$work/sim.log" || fail "a chain failed, see $work/sim.log"
echo "SCAN SHIFT PASS"
