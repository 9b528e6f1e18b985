#!/bin/bash
# ============================================================================
# fourstate.sh : the four-state check fails on assertion errors
# ============================================================================

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${CHECKS_WORK:-$repo/build/h2/checks_test}/fourstate
mkdir -p "$work"
summary=$work/run.log
: > "$summary"
passed=0
failed=0
start=$SECONDS

report() {
  echo "$1" | tee -a "$summary"
}

# The check passes when the four-state script exits non-zero and its log
# holds the expected failure line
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

# ============================================================================
# Copy of the scripts folder
# ============================================================================

# The script compiles the benches of its own scripts folder, so a copy of it
# gets benches that pass their output checks and then fail assertions. The
# netlists are left out, so the netlist levels fail as well.
tree=$work/tree
rm -rf "$tree"
mkdir -p "$tree/scripts"
ln -s "$repo/rtl" "$tree/rtl"
ln -s "$repo/sim" "$tree/sim"
cp "$repo/scripts/fourstate.sh" "$tree/scripts/"
for bench in fourstate_tile_tb fourstate_top_tb; do
  cp "$repo/tests/checks/fourstate_assertions.sv" "$tree/scripts/$bench.sv"
done

# ============================================================================
# Cases
# ============================================================================

expect_failure fourstate_error "^FAIL fourstate: tile_rtl \([0-9]+ s, 2 assertion errors\)" \
  "$tree/scripts/fourstate.sh" "$work/error" "$work/none.v" "$work/none.v"

expect_failure fourstate_fatal "^FAIL fourstate: top_rtl \([0-9]+ s, 1 assertion error\)" \
  "$tree/scripts/fourstate.sh" "$work/fatal" "$work/none.v" "$work/none.v"

# ============================================================================
# Verdict
# ============================================================================

report "$passed passed, $failed failed ($((SECONDS - start)) s)"
[ $failed -eq 0 ]
