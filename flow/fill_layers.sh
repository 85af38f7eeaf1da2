#!/bin/bash
# Stream fill to the fill layers of the DRC deck
# The platform's layer map has no entry for the router's fill shapes, so they
# leave the merge on no known layer and the GDS lacks them. This writes a
# run-time copy of the technology file with each metal's fill on its mask
# layer, datatype 28.
set -euo pipefail
source_lyt=$1
target_lyt=$2
fill_map="'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';"
mkdir -p "$(dirname "$target_lyt")"
sed -e "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map(${fill_map}'areaid.analog|" "$source_lyt" > "$target_lyt.tmp"
count=$(grep -c "met1.FILL : 36/28" "$target_lyt.tmp" || true)
if [ "$count" -ne 1 ]; then
  echo "fill_layers: expected one layer map to extend, found $count"
  exit 1
fi
mv "$target_lyt.tmp" "$target_lyt"
echo "fill_layers: wrote $target_lyt"
