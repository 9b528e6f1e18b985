#!/bin/bash
# ============================================================================
# check_views.sh : hand-off views as integration reads them
# ============================================================================

set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "FAIL check_views: usage: $0 HANDOFF_DIR REPORT_DIR [TOP_TILE_VIEWS]"
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
handoff=$(realpath -m "$1")
reports=$(realpath -m "$2")
top_tile_views=$(realpath -m "${3:-$repo/build/flow_top/tile_views}")
corners=${VIEW_CORNERS:-slow fast}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libs=$flow_home/platforms/asap7/lib/NLDM
interface=${VIEW_INTERFACE:-$repo/doc/interface.rst}
spec=${VIEW_SPEC:-$repo/doc/spec.rst}
mkdir -p "$reports"
summary=$reports/check_views.log
: > "$summary"
failed=0

# The models and flat timing read the same netlists and parasitics. On the
# views of run r4, written without the SDC's port load, every functional
# input agreed within 0.01 ps at both corners, every functional output
# within 2.1 ps, and scan_en, which reaches every scan flop and clock gate,
# within 41 ps of 6.3 ns. A figure may therefore differ by 10 ps or 1%
# of itself, whichever is larger. A late clock-to-output is on the safe
# side for setup at the receiver, so an output may be up to 15 ps late.
tolerance=${VIEW_TOLERANCE_PS:-10}
relative=${VIEW_TOLERANCE_PCT:-1}
late_output=${VIEW_LATE_OUTPUT_PS:-15}

declare -A kit_corner=([slow]=SS [fast]=FF)

run() {
  local name=$1
  shift
  local log=$reports/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(ok: |FAIL|note:)" "$log" >> "$summary"
  if [ $status -ne 0 ]; then
    grep -q "^FAIL" "$log" || echo "FAIL: $name stopped with exit $status (see $log)" >> "$summary"
    failed=1
  fi
}

# The same as run, in the background: start NAME COMMAND..., then collect NAME
declare -A started
start() {
  local name=$1
  shift
  "$@" > "$reports/$name.log" 2>&1 &
  started[$name]=$!
}

collect() {
  local name=$1
  local log=$reports/$name.log
  wait "${started[$name]}"
  local status=$?
  grep -E "^(ok: |FAIL|note:)" "$log" >> "$summary"
  if [ $status -ne 0 ]; then
    grep -q "^FAIL" "$log" || echo "FAIL: $name stopped with exit $status (see $log)" >> "$summary"
    failed=1
  fi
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
  echo "$libs/fakeram_256x128.lib"
  echo "$libs/fakeregfile_128x64.lib"
}

# ============================================================================
# Abstracts
# ============================================================================

for level in tile top; do
  run "lef_$level" python3 "$repo/scripts/check_views.py" lef "$handoff/pme_$level/pme_$level.lef" \
    --level "$level" --spec "$spec" --interface "$interface"
done

# ============================================================================
# Timing models
# ============================================================================

for level in tile top; do
  run "corners_$level" python3 "$repo/scripts/check_views.py" corners "$handoff/pme_$level/pme_${level}_slow.lib" \
    "$handoff/pme_$level/pme_${level}_fast.lib"
  for corner in slow fast; do
    run "model_${level}_$corner" python3 "$repo/scripts/check_views.py" model \
      "$handoff/pme_$level/pme_${level}_$corner.lib" --level "$level" --interface "$interface"
  done
done

# The tile models that the top's flow and sign-off read against the
# hand-off's. Both come from one tile layout and the kit's one set of
# extraction rules, and both sessions read the parasitics from a written
# SPEF, so the two can differ only by the rounding of the SPEF and Liberty
# files. A table may differ by 0.5 ps and a pin capacitance by 0.005 fF,
# room for that rounding but not for a port load left in one SDC copy.
for corner in slow fast; do
  run "same_tile_$corner" python3 "$repo/scripts/check_views.py" same "$top_tile_views/pme_tile_$corner.lib" \
    "$handoff/pme_tile/pme_tile_$corner.lib" --tolerance 0.5 --cap-tolerance 0.005
done

# The top's models against flat timing. The flat sessions of the two
# corners (about 8 GB each) run side by side.
for corner in $corners; do
  # Flat port timing of the handed-off netlists and parasitics
  ports=$reports/flat_ports_$corner.tsv
  rm -f "$ports"
  start "flat_$corner" env VIEW_LIBS="$(corner_libs "${kit_corner[$corner]}" | tr '\n' ' ')" \
    VIEW_TILE_NETLIST="$handoff/pme_tile/pme_tile.v" VIEW_TOP_NETLIST="$handoff/pme_top/pme_top.v" \
    VIEW_TILE_SPEF="$handoff/pme_tile/pme_tile_$corner.spef" VIEW_TOP_SPEF="$handoff/pme_top/pme_top_$corner.spef" \
    VIEW_PORTS="$ports" sta -no_init -no_splash -threads 1 -exit "$repo/scripts/check_view_timing.tcl"
done
for corner in $corners; do
  collect "flat_$corner"
  run "timing_$corner" python3 "$repo/scripts/check_views.py" timing "$handoff/pme_top/pme_top_$corner.lib" \
    "$reports/flat_ports_$corner.tsv" --interface "$interface" --tolerance "$tolerance" --relative "$relative" \
    --late-output "$late_output"
done

# ============================================================================
# Verdict
# ============================================================================

cat "$summary"
if [ $failed -ne 0 ]; then
  echo "FAIL check_views: see $summary"
  exit 1
fi
echo "PASS check_views: views of $handoff"
