#!/bin/bash
# usage: flow/tsd_top/gds.sh BUILD PARTITION_LEF PARTITION_GDS
# Streams BUILD/6_final.def with the cells, the skew banks and the partition
# merged in. The technology file is written beside the DEF, because KLayout
# resolves its LEF paths from the DEF's folder and drops the vias silently
# otherwise.
set -euo pipefail
build=$1
partition_lef=$(realpath "$2")
partition=$(realpath "$3")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
  "$sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef" "$partition_lef" \
  --reference-dir "$build" --map-files "$platform/sg13g2.map"

# The SRAM's LEF also holds its bit-cell kit, whose macros have no GDS of
# their own and are never placed, so they may stream empty.
GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' \
klayout -zz -rd design_name=tsd_top -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $partition" \
  -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/6_gds.log" 2>&1 \
  || { tail -20 "$build/logs/6_gds.log"; exit 1; }
if grep -i "error\|missing\|not found" "$build/logs/6_gds.log"; then
  exit 1
fi
if grep -q -- "- [^ ]* RM_IHPSG13_1P_BITKIT_" "$build/6_final.def"; then
  echo "a bit-cell kit macro is placed but streamed empty"
  exit 1
fi
