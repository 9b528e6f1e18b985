#!/bin/bash
# ============================================================================
# handoff.sh : hand-off views of both levels
# ============================================================================

set -euo pipefail

if [ $# -ne 5 ]; then
  echo "FAIL handoff: usage: $0 OUT SIGNOFF_DIR TILE_VIEWS TILE_GDS TOP_GDS"
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
signoff_dir=$(realpath -m "$2")
tile_views=$(realpath -m "$3")
tile_gds=$(realpath -m "$4")
top_gds=$(realpath -m "$5")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libs=$flow_home/platforms/asap7/lib/NLDM

# A missing input stops the hand-off
need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL handoff: missing $file"
      exit 1
    fi
  done
}

corner_libs() {
  local corner=$1
  for vt in L R SL; do
    echo "$libs/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "$libs/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz"
    echo "$libs/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "$libs/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz"
    echo "$libs/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib"
  done
}

# ============================================================================
# Tile
# ============================================================================

tile_out=$out/pme_tile
mkdir -p "$tile_out"
need "$tile_gds" "$tile_views/pme_tile.lef" "$tile_views/pme_tile_slow.lib" "$tile_views/pme_tile_fast.lib" \
  "$signoff_dir/pme_tile/layout/final.v"
cp "$tile_gds" "$tile_out/pme_tile.gds"
cp "$tile_views/pme_tile.lef" "$tile_views/pme_tile_slow.lib" "$tile_views/pme_tile_fast.lib" "$tile_out/"
cp "$signoff_dir/pme_tile/layout/final.v" "$tile_out/pme_tile.v"
# Sign-off names its parasitics after the kit's corners
declare -A kit_corner=([slow]=SS [fast]=FF)
for corner in slow fast; do
  need "$signoff_dir/pme_tile/parasitics/${kit_corner[$corner]}.spef"
  cp "$signoff_dir/pme_tile/parasitics/${kit_corner[$corner]}.spef" "$tile_out/pme_tile_$corner.spef"
done
cp "$repo/constraints/pme_tile/func.sdc" "$tile_out/pme_tile_func.sdc"
cp "$repo/constraints/pme_tile/shift.sdc" "$tile_out/pme_tile_shift.sdc"

# ============================================================================
# Top
# ============================================================================

top_out=$out/pme_top
mkdir -p "$top_out"
need "$top_gds" "$signoff_dir/pme_top/layout/final.v" "$signoff_dir/pme_top/layout/final.odb"
cp "$top_gds" "$top_out/pme_top.gds"
cp "$signoff_dir/pme_top/layout/final.v" "$top_out/pme_top.v"
cp "$repo/constraints/pme_top/func.sdc" "$top_out/pme_top_func.sdc"
cp "$repo/constraints/pme_top/shift.sdc" "$top_out/pme_top_shift.sdc"

for corner in slow fast; do
  kit=${kit_corner[$corner]}
  spef=$signoff_dir/pme_top/parasitics/$kit.spef
  need "$spef"
  cp "$spef" "$top_out/pme_top_$corner.spef"
  VIEW_CORNER=$corner VIEW_DIR=$top_out VIEW_ODB=$signoff_dir/pme_top/layout/final.odb \
    VIEW_SDC=$repo/constraints/pme_top/func.sdc VIEW_SPEF=$spef \
    VIEW_LIBS="$(corner_libs $kit | tr '\n' ' ') $libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib $tile_views/pme_tile_$corner.lib" \
    openroad -no_init -exit -threads 4 -log "$top_out/views_$corner.log" "$repo/scripts/block_views.tcl"
  need "$top_out/pme_top_$corner.lib"
done
need "$top_out/pme_top.lef"

echo "PASS handoff: views of both levels in $out"
ls -l "$tile_out" "$top_out"
