#!/bin/sh
# Stream the final DEF to GDS with the platform's cell layouts
set -eu

build=$1
name=$2
platform=$FLOW_HOME/platforms/asap7
work=$build/gds
mkdir -p "$work"

# Technology for KLayout
# The LEF paths in the generated technology count from the DEF's folder.
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram_256x64.lef" \
    "$platform/lef/fakeram7_256x32.lef" \
  --reference-dir "$build"

# Merge
# The fakeram macros have no layout, so they stay empty cells in the GDS.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=ansd_top \
  -rd in_def="$build/$name.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" \
  -rd out_file="$build/$name.gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$build/$name.gds"
