#!/usr/bin/env bash
# GDS of the block from its DEF, with the platform's layer map and the cells kept as instances
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/stream_gds.sh DESIGN.def OUT.gds"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
def=$(realpath "$1")
out=$(realpath -m "$2")
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/asap7
work=$(dirname "$out")

fail() {
  echo "ERROR: $*"
  exit 1
}
[ -f "$def" ] || fail "cannot read $def"

# Technology with the LEF files
# klayout takes the LEF paths of a .lyt relative to the DEF's folder, and without them the GDS
# loses its vias with only a warning, so the file is made for this DEF's folder.
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  $platform/lef/fakeregfile_128x64.lef
  $platform/lef/fakeram7_64x256.lef"
python3 "$flow/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/vsd.lyt" --lef-files $lefs --reference-dir "$(dirname "$def")"

# Merge
# The kit's SRAM views have no layout, so their cells stay empty.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vsd -rd in_def="$def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/vsd.lyt" -rd layer_map="" \
  -r "$flow/util/def2stream.py"

# Check
components=$(awk '/^COMPONENTS/ { print $2; exit }' "$def")
klayout -zz -rd gds="$out" -rd components="$components" -r "$root/scripts/check_gds.py"
