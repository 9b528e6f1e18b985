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

# A copy of a top SPEF without the net into u_tile0's clk
open_tile_clock() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*D_NET")], re.M))
tile = next(key for key, name in names.items() if name == "u_tile0")
pin = re.search(rf"^\*I \*{tile}:clk I", text, re.M)
start = text.rindex("*D_NET", 0, pin.start())
end = text.index("*END", pin.start()) + len("*END\n")
open(target, "w").write(text[:start] + text[end:])
EOF
}

# A copy of a top SPEF in which the clock pin of one SRAM, found by its
# ce_in pin, gets 1 pF behind 50 kohm. The resistance keeps the delay on
# that pin alone where the clock net has no tree yet.
load_memory_clock() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys
source, target = sys.argv[1:]
text = open(source).read()
header = text[:text.index("*D_NET")]
names = dict(re.findall(r"^\*(\d+) (\S+)$", header, re.M))
scales = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
capacitance = re.search(r"^\*C_UNIT\s+([\d.]+)\s+(FF|PF)", header, re.M)
resistance = re.search(r"^\*R_UNIT\s+([\d.]+)\s+(OHM|KOHM)", header, re.M)
added_cap = 1000.0 / (float(capacitance.group(1)) * scales[capacitance.group(2)])
added_res = 50000.0 / (float(resistance.group(1)) * scales[resistance.group(2)])
srams = sorted(set(re.findall(r"^\*I (\S+):ce_in I", text, re.M)), key=lambda key: names.get(key[1:], key))
pin = re.search(rf"^\*I {re.escape(srams[0])}:clk I", text, re.M)
start = text.rindex("*D_NET", 0, pin.start())
end = text.index("*END", pin.start())
net = text[start:end]
_, name, total = net.split("\n", 1)[0].split()
node = f"{srams[0]}:clk"
indexes = [int(index) for index in re.findall(re.escape(name) + r":(\d+)", net)]
inner = f"{name}:{max(indexes, default=0) + 1}"
caps = net[net.index("*CAP"):net.index("*RES")]
resistors = net[net.index("*RES"):]
if not re.search(rf"\s{re.escape(node)}\s", resistors):
    sys.exit(f"no resistor reaches {node}")
cap_count = max(int(number) for number in re.findall(r"^(\d+) ", caps, re.M))
res_count = max(int(number) for number in re.findall(r"^(\d+) ", resistors, re.M))
resistors = re.sub(rf"(?<=\s){re.escape(node)}(?=\s)", inner, resistors)
resistors += f"{res_count + 1} {inner} {node} {added_res:g}\n"
caps += f"{cap_count + 1} {node} {added_cap:g}\n\n"
net = f"*D_NET {name} {float(total) + added_cap:g}\n" + net[net.index("\n") + 1:net.index("*CAP")] + caps + resistors
open(target, "w").write(text[:start] + net + text[end:])
EOF
}

# Flat timing at SS in the functional mode, on a copy of the top's SPEF that
# the named function damaged
flat_damaged() {
  local name=$1 pattern=$2 damage=$3
  mkdir -p "$work/$name"
  if $damage "$top_dir/parasitics/SS.spef" "$work/$name/top_SS.spef"; then
    expect_failure "$name" "$pattern" \
      env FLAT_CORNERS=SS FLAT_MODES=func "$repo/scripts/flat_timing.sh" \
      "$tile_dir/layout/final.v" "$top_dir/layout/final.v" "$tile_dir/parasitics/CORNER.spef" \
      "$work/$name/top_CORNER.spef" "$work/$name/reports"
  else
    report "FAIL $name: the damaged parasitics were not written"
    failed=$((failed + 1))
  fi
}

# Without the net into u_tile0's clk, only the tile's part of that net has
# parasitics
flat_damaged flat_partial "^FAIL: 0 loaded drivers without parasitics and [0-9]+ partly annotated" open_tile_clock

# With 1 pF behind 50 kohm on an SRAM's clock pin, that memory arrives far
# beyond the window of every other sink
flat_damaged flat_memory_skew "^FAIL: core_clk skew .* to [0-9.]+ ps at [^ ]+/clk, above 100\.0 ps" load_memory_clock

# The bump map comparison of make signoff, against a map whose first feed
# point moved 10 um east
bump_map() {
  BUMP_ODB=$top_db BUMP_TOML=$work/bumps.toml \
    openroad -no_init -exit -threads 1 -log "$work/bumps.log" "$repo/scripts/bump_map.tcl" > /dev/null 2>&1 || return 2
  sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1\1, /' "$work/bumps.toml" > "$work/bumps_moved.toml"
  diff "$work/bumps_moved.toml" "$work/bumps.toml"
}
expect_failure bump_map '^> +\["M9", ' bump_map

# The comparison of the own checks' inputs with sign-off's, on a SPEF that
# differs from sign-off's in one value besides its date
same_inputs() {
  local flow=$work/same_flow signoff=$work/same_signoff
  mkdir -p "$flow" "$signoff/layout" "$signoff/parasitics"
  echo "module pme_tile; endmodule" > "$flow/6_final.v"
  cp "$flow/6_final.v" "$signoff/layout/final.v"
  echo "odb" > "$flow/6_final.odb"
  cp "$flow/6_final.odb" "$signoff/layout/final.odb"
  printf '*SPEF "ieee 1481-1999"\n*DATE "one"\n*C 1 0.5\n' > "$flow/6_final.spef"
  printf '*SPEF "ieee 1481-1999"\n*DATE "two"\n*C 1 0.5\n' > "$signoff/parasitics/SS.spef"
  printf '*SPEF "ieee 1481-1999"\n*DATE "two"\n*C 1 0.6\n' > "$signoff/parasitics/FF.spef"
  "$repo/scripts/same_inputs.sh" "$flow" "$signoff"
}
expect_failure same_inputs "^FAIL same_inputs: SPEF FF: .* differs from" same_inputs

# ============================================================================
# Hand-off views
# ============================================================================

# The views of make handoff serve where they exist. Each case damages one
# view in a copy and runs the view check that must catch it.
handoff=${HANDOFF_DIR:-$repo/build/handoff}
views=(python3 "$repo/scripts/check_views.py")
interface=$repo/doc/interface.rst
spec=$repo/doc/spec.rst
top_lib=$handoff/pme_top/pme_top_slow.lib
top_lef=$handoff/pme_top/pme_top.lef

# One edit of a view: the first match of a pattern after a marker
damage_view() {
  python3 - "$@" <<'EOF'
import re
import sys
source, target, marker, pattern, replacement = sys.argv[1:]
text = open(source).read()
match = re.compile(pattern).search(text, text.index(marker))
if not match:
    sys.exit(f"no '{pattern}' after '{marker}'")
open(target, "w").write(text[:match.start()] + match.expand(replacement) + text[match.end():])
EOF
}

# Every value of the first table of a kind after a marker, moved by some ps
shift_table() {
  python3 - "$@" <<'EOF'
import re
import sys
source, target, marker, table, shift = sys.argv[1:]
text = open(source).read()
pattern = re.compile(table + r'\(\w+\) \{\s+(?:index_1\("[^"]*"\);\s+)?values\("([^"]*)"\)')
match = pattern.search(text, text.index(marker))
if not match:
    sys.exit(f"no {table} after '{marker}'")
values = ", ".join(f"{float(value) + float(shift):.5f}" for value in match.group(1).split(","))
open(target, "w").write(text[:match.start(1)] + values + text[match.end(1):])
EOF
}

if [ -s "$top_lib" ] && [ -s "$top_lef" ]; then
  # The arcs of s_axis_pos_tvalid hang on pclk instead of clk
  if damage_view "$top_lib" "$work/model_wrong_clock.lib" 'pin("s_axis_pos_tvalid")' \
      'related_pin : "clk";' 'related_pin : "pclk";'; then
    expect_failure view_model_clock "^FAIL: model .*s_axis_pos_tvalid has arcs from pclk, its clock is core_clk" \
      "${views[@]}" model "$work/model_wrong_clock.lib" --interface "$interface"
  else
    report "FAIL view_model_clock: the damaged model was not written"
    failed=$((failed + 1))
  fi

  # The slow model handed over as the fast one, as a session with both
  # corners loaded would leave it
  expect_failure view_corners "^FAIL: corners .* not below .* slow" \
    "${views[@]}" corners "$top_lib" "$top_lib"

  # The top's copy of the tile model with loss_valid 5 ps late, as a port
  # load left in its SDC copy makes it
  tile_lib=$handoff/pme_tile/pme_tile_slow.lib
  if shift_table "$tile_lib" "$work/tile_late_output.lib" 'pin("loss_valid")' cell_rise 5; then
    expect_failure view_same "^FAIL: same .*cell_rise of loss_valid rising_edge from clk at .*\+5\.00 ps beyond 0\.5 ps" \
      "${views[@]}" same "$work/tile_late_output.lib" "$tile_lib" --tolerance 0.5
  else
    report "FAIL view_same: the damaged model was not written"
    failed=$((failed + 1))
  fi

  expect_failure view_same_missing "^FAIL: same: .*No such file" \
    "${views[@]}" same "$work/none.lib" "$tile_lib" --tolerance 0.5

  # The setup of m_axis_res_tready far from flat timing. The flat port table
  # of make handoff serves, or one session at the slow corner writes it.
  flat=${VIEW_FLAT:-$repo/build/checks/views/flat_ports_slow.tsv}
  if [ ! -s "$flat" ]; then
    VIEW_CORNERS=slow "$repo/scripts/check_views.sh" "$handoff" "$work/views" > /dev/null 2>&1
    flat=$work/views/flat_ports_slow.tsv
  fi
  if damage_view "$top_lib" "$work/model_setup.lib" 'pin("m_axis_res_tready")' \
      '(timing_type : setup_rising;\s+rise_constraint\(scalar\) \{\s+values\(")-?[0-9.]+' '\g<1>9999'; then
    expect_failure view_timing "^FAIL: timing .*setup of m_axis_res_tready against core_clk: model 9999\.0 ps" \
      "${views[@]}" timing "$work/model_setup.lib" "$flat" --interface "$interface" --tolerance 10 --relative 1
  else
    report "FAIL view_timing: the damaged model was not written"
    failed=$((failed + 1))
  fi

  expect_failure view_flat_missing "^FAIL: timing: .*No such file" \
    "${views[@]}" timing "$top_lib" "$work/none.tsv" --interface "$interface" --tolerance 10 --relative 1

  # m_axis_res_tdata[0] with 60 fF of its own load, which a reader adds to
  # the load that the table is read at
  if damage_view "$top_lib" "$work/model_load.lib" 'pin("m_axis_res_tdata[0]")' \
      'capacitance : [0-9.]+;' 'capacitance : 60.0;'; then
    expect_failure view_timing_load "^FAIL: timing .*clock_to_output of m_axis_res_tdata\[0\] against core_clk: model" \
      "${views[@]}" timing "$work/model_load.lib" "$flat" --interface "$interface" --tolerance 10 --relative 1 \
      --late-output 15
  else
    report "FAIL view_timing_load: the damaged model was not written"
    failed=$((failed + 1))
  fi

  ss_libs=""
  for vt in L R SL; do
    ss_libs+=" $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
    ss_libs+=" $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
    ss_libs+=" $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
  done

  # Flat timing on a top SPEF without the net into u_tile0's clk, so that
  # only the tile's part of that net has parasitics
  if open_tile_clock "$handoff/pme_top/pme_top_slow.spef" "$work/top_open_clock.spef"; then
    expect_failure view_flat_partial "^FAIL: 1 drivers have nets only partly annotated, first clock_leaf_u_tile0/Y" \
      env VIEW_LIBS="$ss_libs $libs/fakeram_256x128.lib $libs/fakeregfile_128x64.lib" \
      VIEW_TILE_NETLIST="$handoff/pme_tile/pme_tile.v" VIEW_TOP_NETLIST="$handoff/pme_top/pme_top.v" \
      VIEW_TILE_SPEF="$handoff/pme_tile/pme_tile_slow.spef" VIEW_TOP_SPEF="$work/top_open_clock.spef" \
      VIEW_PORTS="$work/flat_partial.tsv" sta -no_init -no_splash -threads 1 -exit "$repo/scripts/check_view_timing.tcl"
  else
    report "FAIL view_flat_partial: the damaged parasitics were not written"
    failed=$((failed + 1))
  fi

  # A tile model session on an SDC whose port load sits inside a loop, where
  # it can't be left out
  sed 's/^set_load \(.*\) \[all_outputs\]$/foreach port [all_outputs] { set_load \1 $port }/' \
    "$repo/constraints/pme_tile/func.sdc" > "$work/tile_load_loop.sdc"
  if grep -q "^foreach port \[all_outputs\] { set_load" "$work/tile_load_loop.sdc"; then
    expect_failure view_sdc_load "^FAIL views: port environment that can't be left out: foreach port" \
      env VIEW_CORNER=slow VIEW_DIR="$work/views_sdc" VIEW_WORK="$work/views_sdc" VIEW_ODB="$tile_dir/layout/final.odb" \
      VIEW_SPEF="$tile_dir/parasitics/SS.spef" VIEW_SDC="$work/tile_load_loop.sdc" VIEW_LIBS="$ss_libs" \
      openroad -no_init -exit -threads 1 "$repo/scripts/block_views.tcl"
  else
    report "FAIL view_sdc_load: the tile SDC has no set_load on all outputs to move"
    failed=$((failed + 1))
  fi

  # s_axis_pos_tvalid moved to the north edge, apb_pready from M4 to M6
  if damage_view "$top_lef" "$work/top_moved_pin.lef" "PIN s_axis_pos_tvalid" \
      'RECT +0 [0-9.]+ 0\.084 [0-9.]+ ;' 'RECT  384.0 378.456 384.024 378.54 ;'; then
    expect_failure view_lef_side "^FAIL: lef .*pin s_axis_pos_tvalid is on the north edge, the table says west" \
      "${views[@]}" lef "$work/top_moved_pin.lef" --level top --spec "$spec" --interface "$interface"
  else
    report "FAIL view_lef_side: the damaged abstract was not written"
    failed=$((failed + 1))
  fi

  if damage_view "$top_lef" "$work/top_layer.lef" "PIN apb_pready" 'LAYER M4 ;' 'LAYER M6 ;'; then
    expect_failure view_lef_layer "^FAIL: lef .*pin apb_pready is on M6, the table allows M4" \
      "${views[@]}" lef "$work/top_layer.lef" --level top --spec "$spec" --interface "$interface"
  else
    report "FAIL view_lef_layer: the damaged abstract was not written"
    failed=$((failed + 1))
  fi
else
  report "FAIL views: no hand-off views in $handoff (make handoff)"
  failed=$((failed + 1))
fi

# ============================================================================
# Verdict
# ============================================================================

report "$passed passed, $failed failed ($((SECONDS - start)) s)"
[ $failed -eq 0 ]
