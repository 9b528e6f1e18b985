#!/bin/bash
# ============================================================================
# run.sh : each target check fails on a broken input
# ============================================================================

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_WORK:-$repo/build/h2/checks_test}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libs=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$work"
summary=$work/run.log
: > "$summary"
passed=0
failed=0
start=$SECONDS

report() {
  echo "$1" | tee -a "$summary"
}

# The newest stage of a flow's results
newest() {
  local folder=$1
  local found=""
  for stage in 3_place 4_cts 5_1_grt 5_route 6_final; do
    if [ -f "$folder/$stage.odb" ]; then
      found=$folder/$stage.odb
    fi
  done
  echo "$found"
}

# ============================================================================
# Inputs
# ============================================================================

# The sign-off runs' outputs serve where they exist. Otherwise each level's
# newest flow database is exported in the same form, with extracted or
# estimated parasitics.
tile_signoff=${TILE_SIGNOFF:-$repo/build/signoff/pme_tile}
top_signoff=${TOP_SIGNOFF:-$repo/build/signoff/pme_top}

export_level() {
  local name=$1
  local odb=$2
  local out=$work/$name
  local extra=$3
  if [ -z "$odb" ] || [ ! -f "$odb" ]; then
    report "FAIL: no database of $name to export"
    exit 1
  fi
  if [ -f "$out/parasitics/SS.spef" ] && [ "$out/parasitics/SS.spef" -nt "$odb" ]; then
    return
  fi
  local slow=""
  for vt in LVT RVT SLVT; do
    slow+=" $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    slow+=" $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    slow+=" $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  done
  if ! EXPORT_ODB=$odb EXPORT_DIR=$out EXPORT_LIBS="$slow $extra" FLOW_HOME=$flow_home \
      openroad -no_init -exit -threads 1 -log "$out.export.log" "$repo/tests/checks/export.tcl" > /dev/null 2>&1; then
    report "FAIL: export of $odb stopped (see $out.export.log)"
    exit 1
  fi

  # The same divider rule as sign-off: '|' where flat names hold slashes
  python3 - "$out/parasitics/raw.spef" <<'EOF'
import pathlib
import re
import sys
raw = pathlib.Path(sys.argv[1])
text = raw.read_text()
if re.search(r"^\*\d+ \S*[^\\\s]/", text[:text.index("*D_NET")], re.M):
    text = text.replace("*DIVIDER /", "*DIVIDER |", 1)
for corner in ("SS", "FF"):
    raw.with_name(f"{corner}.spef").write_text(text)
raw.unlink()
EOF
}

if [ -f "$tile_signoff/layout/final.v" ] && [ -f "$top_signoff/layout/final.v" ] &&
   [ -f "$tile_signoff/parasitics/SS.spef" ] && [ -f "$top_signoff/parasitics/SS.spef" ]; then
  tile_dir=$tile_signoff
  top_dir=$top_signoff
else
  tile_odb=${TILE_ODB:-$(newest "$repo/build/flow/pme_tile/results/asap7/pme_tile/base")}
  top_odb=${TOP_ODB:-$(newest "$repo/build/flow_top/results/asap7/pme_top/base")}
  tile_views=${TILE_VIEWS:-$repo/build/flow_top/tile_views}
  export_level pme_tile "$tile_odb" ""
  export_level pme_top "$top_odb" \
    "$libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib $tile_views/pme_tile_slow.lib"
  tile_dir=$work/pme_tile
  top_dir=$work/pme_top
fi
report "inputs: $tile_dir, $top_dir"

# ============================================================================
# Cases
# ============================================================================

# Each case runs a check on a broken input. It passes when the check exits
# non-zero and its log holds the expected failure line.
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$work/$name.log
  local case_start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    report "PASS $name ($((SECONDS - case_start)) s): $(grep -m1 -E "$pattern" "$log")"
    passed=$((passed + 1))
  else
    report "FAIL $name ($((SECONDS - case_start)) s): exit $status, no line '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

targets=(openroad -no_init -exit -threads 1 "$repo/scripts/check_targets.tcl")

damaged() {
  local odb=$1
  local damage=$2
  local out=$3
  DAMAGE_ODB=$odb DAMAGE_OUT=$out DAMAGE=$damage \
    openroad -no_init -exit -threads 1 "$repo/tests/checks/damage.tcl" > "$out.log" 2>&1
}

tile_db=$tile_dir/layout/final.odb
top_db=$top_dir/layout/final.odb

# Layout targets
expect_failure utilization_limit "^FAIL: pme_tile utilization .* above 40" \
  env PME_TILE_ODB="$tile_db" PME_TOP_ODB="$top_db" PME_LIMITS="tile_utilization_max 40" "${targets[@]}"

if damaged "$top_db" move_tile "$work/top_moved_tile.odb"; then
  expect_failure moved_tile "^FAIL: channel u_tile0 to u_tile1 is 15\.[0-9]+ um in x" \
    env PME_TILE_ODB="$tile_db" PME_TOP_ODB="$work/top_moved_tile.odb" "${targets[@]}"
else
  report "FAIL moved_tile: the damaged copy was not written (see $work/top_moved_tile.odb.log)"
  failed=$((failed + 1))
fi

if damaged "$tile_db" move_pin "$work/tile_moved_pin.odb"; then
  expect_failure moved_pin "^FAIL: pme_tile: pin pos_valid on side 'north', wanted south" \
    env PME_TILE_ODB="$work/tile_moved_pin.odb" PME_TOP_ODB="$top_db" "${targets[@]}"
else
  report "FAIL moved_pin: the damaged copy was not written (see $work/tile_moved_pin.odb.log)"
  failed=$((failed + 1))
fi

expect_failure slvt_limit "^FAIL: SLVT .* above 1" \
  env PME_TILE_ODB="$tile_db" PME_TOP_ODB="$top_db" PME_LIMITS="slvt_share_max 1" "${targets[@]}"

expect_failure looser_limit "^FAIL: PME_LIMITS: channel_max_um 50 is looser" \
  env PME_TILE_ODB="$tile_db" PME_TOP_ODB="$top_db" PME_LIMITS="channel_max_um 50" "${targets[@]}"

expect_failure missing_database "^FAIL: no database" \
  env PME_TILE_ODB="$work/none.odb" PME_TOP_ODB="$top_db" "${targets[@]}"

# Flat timing: a missing SPEF stops it at once, and a tight insertion limit
# needs one whole session at the slow corner.
expect_failure missing_spef "^FAIL: missing input .*none_SS.spef" \
  env FLAT_CORNERS=SS FLAT_MODES=func "$repo/scripts/flat_timing.sh" \
  "$tile_dir/layout/final.v" "$top_dir/layout/final.v" "$work/none_CORNER.spef" \
  "$top_dir/parasitics/CORNER.spef" "$work/flat_missing"

expect_failure insertion_limit "^FAIL: core_clk insertion .* above 1\.0 ps" \
  env FLAT_CORNERS=SS FLAT_MODES=func FLAT_LIMITS="insertion_max_ps 1.0" "$repo/scripts/flat_timing.sh" \
  "$tile_dir/layout/final.v" "$top_dir/layout/final.v" "$tile_dir/parasitics/CORNER.spef" \
  "$top_dir/parasitics/CORNER.spef" "$work/flat_insertion"

# The bump map comparison of make signoff, against a map whose first feed
# point moved 10 um east
bump_map() {
  BUMP_ODB=$top_db BUMP_TOML=$work/bumps.toml \
    openroad -no_init -exit -threads 1 -log "$work/bumps.log" "$repo/scripts/bump_map.tcl" > /dev/null 2>&1 || return 2
  sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1\1, /' "$work/bumps.toml" > "$work/bumps_moved.toml"
  diff "$work/bumps_moved.toml" "$work/bumps.toml"
}
expect_failure bump_map '^> +\["M9", ' bump_map

# ============================================================================
# Verdict
# ============================================================================

report "$passed passed, $failed failed ($((SECONDS - start)) s)"
[ $failed -eq 0 ]
