#!/bin/bash
# ============================================================================
# fourstate.sh : unknown control outputs after reset, in Icarus
# ============================================================================

set -uo pipefail

if [ $# -lt 1 ]; then
  echo "FAIL fourstate: usage: $0 LOG_DIR [TILE_NETLIST [TOP_NETLIST]]"
  exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
log_dir=$1

# Synthesized netlists of both flows. The top's holds the tile as a black
# box, which the tile netlist fills.
tile_netlist=$(realpath -m "${2:-$repo/build/flow/pme_tile/results/asap7/pme_tile/base/1_2_yosys.v}")
top_netlist=$(realpath -m "${3:-$repo/build/flow_top/results/asap7/pme_top/base/1_2_yosys.v}")
mkdir -p "$log_dir"
log_dir=$(cd "$log_dir" && pwd)
summary=$log_dir/fourstate.log
: > "$summary"
failed=0
start=$SECONDS
cd "$repo"

report() {
  echo "$1" | tee -a "$summary"
}

# Build and run one level: NAME BENCH SOURCES...
# The sources go first, because Icarus binds a wildcard import of pme_pkg
# in a localparam only when the package was read before the bench.
run_level() {
  local name=$1
  local bench=$2
  shift 2
  local level_start=$SECONDS
  report "== $name"
  if ! iverilog -g2012 -o "$log_dir/$name.vvp" -s "$bench" "$@" "scripts/$bench.sv" \
      > "$log_dir/$name.build.log" 2>&1; then
    grep -m 10 -i "error" "$log_dir/$name.build.log" | tee -a "$summary"
    report "FAIL fourstate: $name does not build (see $log_dir/$name.build.log)"
    failed=1
    return
  fi
  timeout 600 vvp -n "$log_dir/$name.vvp" > "$log_dir/$name.log" 2>&1

  # Icarus prints a failed assertion, $error and $fatal as a line starting
  # "ERROR: " or "FATAL: " (empty after the source line for a bare assert),
  # then a Time and Scope line. Only the first five go to the summary.
  local errors
  local shown=5
  errors=$(grep -cE "^(ERROR|FATAL): " "$log_dir/$name.log")
  awk -v shown=$shown '
    /\$finish called/ { next }
    /^(ERROR|FATAL): / { count++; hidden = count > shown; if (!hidden) print; next }
    hidden && /^ +Time: / { hidden = 0; next }
    { hidden = 0; print }
  ' "$log_dir/$name.log" | tee -a "$summary"
  if [ "$errors" -gt $shown ]; then
    report "... $((errors - shown)) more assertion errors in $log_dir/$name.log"
  fi

  local counted="$errors assertion errors"
  if [ "$errors" -eq 1 ]; then
    counted="1 assertion error"
  fi
  if grep -q "^PASS outputs" "$log_dir/$name.log" && [ "$errors" -eq 0 ]; then
    report "PASS fourstate: $name ($((SECONDS - level_start)) s, $counted)"
  else
    report "FAIL fourstate: $name ($((SECONDS - level_start)) s, $counted)"
    failed=1
  fi
}

# ============================================================================
# RTL
# ============================================================================

rtl=(-Irtl -y rtl -y sim -Y .sv -Y .v rtl/pme_pkg.sv)
run_level tile_rtl fourstate_tile_tb "${rtl[@]}"
run_level top_rtl fourstate_top_tb "${rtl[@]}"

# ============================================================================
# Synthesized netlists
# ============================================================================

# Kit cell models for every flavour used, the clock gate from sim/
netlists=()
for file in "$tile_netlist" "$top_netlist"; do
  if [ -s "$file" ]; then
    netlists+=("$file")
  fi
done
if [ ${#netlists[@]} -gt 0 ]; then
  if ! python3 scripts/sim_cells.py "$log_dir/cells.v" "${netlists[@]}" --external ICGx1 --external ICGx4 \
      > "$log_dir/cells.log" 2>&1; then
    cat "$log_dir/cells.log" | tee -a "$summary"
    failed=1
  fi
fi
cells=("$log_dir/cells.v" sim/ICGx1_ASAP7_75t_R.v sim/ICGx4_ASAP7_75t_R.v)

if [ -s "$tile_netlist" ]; then
  run_level tile_netlist fourstate_tile_tb "$tile_netlist" "${cells[@]}"
else
  report "FAIL fourstate: tile netlist $tile_netlist is missing"
  failed=1
fi

if [ ! -s "$top_netlist" ]; then
  report "FAIL fourstate: top netlist $top_netlist is missing"
  failed=1
elif [ -s "$tile_netlist" ]; then
  run_level top_netlist fourstate_top_tb "$top_netlist" "$tile_netlist" "${cells[@]}" \
    sim/fakeram_256x128.v sim/fakeregfile_128x64.v
fi

# ============================================================================
# Verdict
# ============================================================================

if [ $failed -ne 0 ]; then
  report "FAIL fourstate ($((SECONDS - start)) s)"
  exit 1
fi
report "PASS fourstate ($((SECONDS - start)) s)"
exit 0
