#!/bin/bash
# usage: flow/gds.sh BUILD DESIGN
# Streams BUILD/6_final.def with the kit's cell layouts into BUILD/6_final.gds.
# The technology file is written beside the DEF, because KLayout resolves its
# LEF paths from the DEF's folder and drops the vias silently otherwise.
set -euo pipefail
build=$1
design=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sg13g2.lyt" --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
  --reference-dir "$build" --map-files "$platform/sg13g2.map"

klayout -zz -rd design_name="$design" -rd in_def="$build/6_final.def" \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds" -rd seal_file="" \
  -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/6_gds.log" 2>&1 \
  || { tail -20 "$build/logs/6_gds.log"; exit 1; }
grep -i "warn\|error" "$build/logs/6_gds.log" | head -20 || true
