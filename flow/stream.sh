#!/bin/bash
set -euo pipefail

# ARGUMENTS: design, DEF, GDS out, LEF files up to --, GDS files to merge
design=$1
def=$2
gds=$3
shift 3
lefs=()
while [ "$1" != "--" ]; do
  lefs+=("$(realpath "$1")")
  shift
done
shift

kit=$FLOW_HOME/platforms/asap7
tech_lef=$kit/lef/asap7_tech_1x_201209.lef
lyt=$(dirname "$gds")/stream.lyt

# The technology file names every LEF by its absolute path, because KLayout
# reads relative ones from the DEF's folder and drops vias it cannot find.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
  --output "$lyt" --reference-dir "$(dirname "$def")" --lef-files "$tech_lef" "${lefs[@]}"

# The kit's register files have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$*" -rd seal_file="" -rd out_file="$gds" -rd tech_file="$lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
