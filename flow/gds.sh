#!/usr/bin/env bash
# GDS of one routed level
set -euo pipefail
out=$1
design=$2
partitions=$3
kit=$FLOW_HOME/platforms/asap7

# Write a KLayout technology with the level's LEFs, whose paths count from the DEF's folder
lefs="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $kit/lef/fakeram_256x64.lef $kit/lef/fakeram_256x128.lef"
if [ -n "$partitions" ]; then
    lefs="$lefs $FLOW_BUILD/ltm_lane/views/ltm_lane.lef"
fi
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py \
    --template $kit/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files $lefs --reference-dir $out

# Merge the cell layouts into the routed DEF
echo "gds: $design"
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def \
    -rd in_files="$kit/gds/asap7sc7p5t_28_L_220121a.gds $kit/gds/asap7sc7p5t_28_SL_220121a.gds $partitions" \
    -rd seal_file="" -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
echo "gds: wrote $out/6_final.gds"
