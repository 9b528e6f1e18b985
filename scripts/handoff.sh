#!/bin/bash
# ============================================================================
# handoff.sh : hand-off views of both levels
# ============================================================================

set -euo pipefail

# usage: handoff.sh [--manifest] OUT LEVELS_DIR TILE_GDS TOP_GDS
#
# LEVELS_DIR holds a folder for each level laid out as a sign-off run's
# output: layout/final.v, layout/final.odb and parasitics/SS.spef and
# FF.spef. make signoff gives the flows' final files there (links), which
# its same-inputs step compares with what sign-off judged, so that the
# views are written beside the top's sign-off run. With --manifest only
# OUT/MANIFEST is written, after the views: LEVELS_DIR is then the sign-off
# output, whose report.json gives each level's verdict.

manifest_only=0
if [ "${1:-}" = --manifest ]; then
  manifest_only=1
  shift
fi
if [ $# -ne 4 ]; then
  echo "FAIL handoff: usage: $0 [--manifest] OUT LEVELS_DIR TILE_GDS TOP_GDS"
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "$1")
signoff_dir=$(realpath -m "$2")
tile_gds=$(realpath -m "$3")
top_gds=$(realpath -m "$4")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${HANDOFF_THREADS:-2}
libs=$flow_home/platforms/asap7/lib/NLDM
work=$out/work

# The views of an earlier hand-off go first, so that none of them is taken
# for a view of this one
if [ $manifest_only -eq 0 ]; then
  rm -rf "$out/pme_tile" "$out/pme_top" "$work" "$out/MANIFEST"
  mkdir -p "$work"
fi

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

# Sign-off names its parasitics after the kit's corners
declare -A kit_corner=([slow]=SS [fast]=FF)

# One openroad session: a timing model of one corner, or the SDC of a mode
view_session() {
  local design=$1 corner=$2 mode=$3 extra_libs=$4
  local level=$signoff_dir/$design
  local sdc=$repo/constraints/$design/${mode:-func}.sdc
  local log=$work/${design}_${mode:-$corner}.log
  VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_DIR=$out/$design VIEW_WORK=$work \
    VIEW_ODB=$level/layout/final.odb VIEW_SPEF=$level/parasitics/${kit_corner[$corner]}.spef VIEW_SDC=$sdc \
    VIEW_LIBS="$(corner_libs "${kit_corner[$corner]}" | tr '\n' ' ') $extra_libs" \
    openroad -no_init -exit -threads "$threads" -log "$log" "$repo/scripts/block_views.tcl" > /dev/null
  if grep -q "^FAIL" "$log"; then
    grep "^FAIL" "$log"
    exit 1
  fi
}

# Files and views of one level. The tile's models serve the top's sessions
# of the same corner.
level_views() {
  local design=$1 gds=$2
  local level=$signoff_dir/$design
  local level_out=$out/$design
  mkdir -p "$level_out"
  need "$gds" "$level/layout/final.v" "$level/layout/final.odb"
  cp "$gds" "$level_out/$design.gds"
  cp "$level/layout/final.v" "$level_out/$design.v"

  # The model sessions of both corners and the SDC sessions of both modes
  # write files of their own and run side by side. The top's SDC sessions
  # read the tile's slow model, which the tile's level wrote before.
  local -a names=() pids=()
  local extra=""
  for corner in slow fast; do
    need "$level/parasitics/${kit_corner[$corner]}.spef"
    cp "$level/parasitics/${kit_corner[$corner]}.spef" "$level_out/${design}_$corner.spef"
    if [ "$design" = pme_top ]; then
      extra="$libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib $out/pme_tile/pme_tile_$corner.lib"
    fi
    view_session "$design" "$corner" "" "$extra" &
    names+=("$design $corner model")
    pids+=($!)
  done
  extra=""
  if [ "$design" = pme_top ]; then
    extra="$libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib $out/pme_tile/pme_tile_slow.lib"
  fi
  for mode in func shift; do
    view_session "$design" slow "$mode" "$extra" &
    names+=("$design $mode SDC")
    pids+=($!)
  done
  local status=0 i
  for i in "${!pids[@]}"; do
    if ! wait "${pids[$i]}"; then
      echo "FAIL handoff: the ${names[$i]} session stopped"
      status=1
    fi
  done
  [ $status -eq 0 ] || exit 1
  for corner in slow fast; do
    need "$level_out/${design}_$corner.lib"
  done
  need "$level_out/$design.lef"
  for mode in func shift; do
    need "$level_out/${design}_$mode.sdc"
  done
}

# ============================================================================
# Both levels
# ============================================================================

if [ $manifest_only -eq 0 ]; then
  level_views pme_tile "$tile_gds"
  level_views pme_top "$top_gds"
  echo "PASS handoff: views of both levels in $out"
  ls -l "$out/pme_tile" "$out/pme_top"
  exit 0
fi

# ============================================================================
# Manifest
# ============================================================================

for design in pme_tile pme_top; do
  need "$out/$design/$design.gds" "$out/$design/$design.lef" "$signoff_dir/$design/report.json"
done
{
  echo "commit   $(git -C "$repo" rev-parse --short HEAD)$(git -C "$repo" diff --quiet HEAD -- rtl constraints scripts flow || echo ' (with local changes)')"
  echo "sign-off $signoff_dir"
  echo "tile GDS $tile_gds"
  echo "top GDS  $top_gds"
  for design in pme_tile pme_top; do
    echo "$design verdict $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
      "$signoff_dir/$design/report.json" 2>/dev/null || echo unknown)"
  done
  echo
  (cd "$out" && md5sum pme_tile/* pme_top/*)
} > "$out/MANIFEST"
echo "PASS handoff: $out/MANIFEST"
