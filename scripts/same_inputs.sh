#!/bin/bash
# ============================================================================
# same_inputs.sh : the own checks read what sign-off judged
# ============================================================================
#
# usage: same_inputs.sh FLOW_RESULTS SIGNOFF_OUT [FLOW_RESULTS SIGNOFF_OUT ...]
#
# For each level, the flow's final netlist and database must equal the
# ones that the sign-off run exported (layout/final.v, layout/final.odb),
# and the flow's SPEF must equal each corner's SPEF of the sign-off run
# (parasitics/SS.spef, FF.spef) but for the *DATE line. A missing file or
# a difference fails. Prints PASS or FAIL lines and exits 1 on a FAIL.

set -uo pipefail
if [ $# -lt 2 ] || [ $(( $# % 2 )) -ne 0 ]; then
  echo "FAIL same_inputs: usage: $0 FLOW_RESULTS SIGNOFF_OUT [FLOW_RESULTS SIGNOFF_OUT ...]"
  exit 2
fi

failed=0
undated() {
  grep -v '^\*DATE ' "$1"
}
compare() {
  local label=$1 ours=$2 theirs=$3 filter=$4
  if [ ! -f "$ours" ] || [ ! -f "$theirs" ]; then
    echo "FAIL same_inputs: $label: missing $( [ -f "$ours" ] || echo "$ours ")$( [ -f "$theirs" ] || echo "$theirs")"
    failed=1
  elif [ "$filter" = dated ] && cmp -s <(undated "$ours") <(undated "$theirs"); then
    echo "PASS same_inputs: $label: $ours equals $theirs but for *DATE"
  elif [ "$filter" = exact ] && cmp -s "$ours" "$theirs"; then
    echo "PASS same_inputs: $label: $ours equals $theirs"
  else
    echo "FAIL same_inputs: $label: $ours differs from $theirs"
    failed=1
  fi
}
while [ $# -gt 0 ]; do
  flow=$1 signoff=$2
  shift 2
  compare netlist "$flow/6_final.v" "$signoff/layout/final.v" exact
  compare database "$flow/6_final.odb" "$signoff/layout/final.odb" exact
  for corner in SS FF; do
    compare "SPEF $corner" "$flow/6_final.spef" "$signoff/parasitics/$corner.spef" dated
  done
done
exit $failed
