#!/bin/bash
# ============================================================================
# flat_timing.sh : flat timing of both levels at SS and FF
# ============================================================================

set -uo pipefail

if [ $# -ne 5 ]; then
  echo "FAIL flat_timing: usage: $0 TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF REPORT_DIR"
  echo "  the SPEF paths hold the word CORNER, which becomes SS or FF"
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
tile_netlist=$(realpath -m "$1")
top_netlist=$(realpath -m "$2")
tile_spef=$(realpath -m "$3")
top_spef=$(realpath -m "$4")
reports=$(realpath -m "$5")
corners=${FLAT_CORNERS:-SS FF}
modes=${FLAT_MODES:-func shift}
jobs=${FLAT_JOBS:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libs=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$reports"
summary=$reports/flat_timing.log
: > "$summary"
start=$SECONDS

if [[ $tile_spef != *CORNER* || $top_spef != *CORNER* ]]; then
  echo "FAIL flat_timing: the SPEF paths must hold the word CORNER" | tee -a "$summary"
  exit 1
fi

# ============================================================================
# Liberty of each corner
# ============================================================================

# The kit's clock gate passes no rising edge in OpenSTA while SE or ENA is
# held at 1, which would leave every gated register unclocked in shift mode.
# Each corner gets a copy of the sequential views without that condition,
# the same repair that sign-off makes.
corner_libs() {
  local corner=$1
  local folder=$reports/liberty/$corner
  mkdir -p "$folder"
  local found=()
  for vt in LVT RVT SLVT; do
    for part in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz; do
      found+=("$libs/asap7sc7p5t_$part")
    done
    local seq=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if [ -f "$libs/$seq" ]; then
      python3 - "$libs/$seq" "$folder/$seq" <<'EOF'
import re
import sys
text = open(sys.argv[1], errors="replace").read()
text = re.sub(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
open(sys.argv[2], "w").write(text)
EOF
    fi
    found+=("$folder/$seq")
  done
  found+=("$libs/fakeram_256x128.lib" "$libs/fakeregfile_128x64.lib")
  echo "${found[@]}"
}

declare -A corner_lib_list
for corner in $corners; do
  corner_lib_list[$corner]=$(corner_libs "$corner")
done

# ============================================================================
# Sessions
# ============================================================================

# One sta session for each corner and mode, so that no corner's clock
# latency leaks into another's.
session() {
  local corner=$1
  local mode=$2
  local folder=$reports/$mode/$corner
  mkdir -p "$folder"
  PME_ROOT=$repo FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$folder \
    FLAT_LIBS="${corner_lib_list[$corner]}" \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_TOP_NETLIST=$top_netlist \
    FLAT_TILE_SPEF=${tile_spef//CORNER/$corner} FLAT_TOP_SPEF=${top_spef//CORNER/$corner} \
    sta -no_init -no_splash -threads 1 -exit "$repo/scripts/flat_timing.tcl" > "$folder/sta.log" 2>&1
}

pids=()
labels=()
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session "$corner" "$mode" &
    pids+=($!)
    labels+=("$mode/$corner")
  done
done
wait

# ============================================================================
# Verdict
# ============================================================================

failed=0
for label in "${labels[@]}"; do
  log=$reports/$label/sta.log
  echo "== $label" >> "$summary"
  grep -E "^(ok: |FAIL:|note:)" "$log" >> "$summary"
  verdict=$(grep -E "^flat_timing \S+ \S+: [0-9]+ failures" "$log")
  if [ -z "$verdict" ]; then
    echo "FAIL: no verdict, the session stopped (see $log)" >> "$summary"
    tail -5 "$log" >> "$summary"
    failed=1
  elif [[ $verdict != *": 0 failures" ]]; then
    failed=1
  fi
done
cat "$summary"

if [ $failed -ne 0 ]; then
  echo "FAIL flat_timing: $corners, $modes ($((SECONDS - start)) s)" | tee -a "$summary"
  exit 1
fi
echo "PASS flat_timing: $corners, $modes ($((SECONDS - start)) s)" | tee -a "$summary"
exit 0
