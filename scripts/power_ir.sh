#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# power_ir.sh - workload power and static IR drop of one level
# ----------------------------------------------------------------------------
set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

usage() {
  cat <<EOF
usage: $0 --level cbt_slice|biggar_cbt --activity SAIF [options]
  --level LEVEL        level to analyse
  --activity SAIF      activity of the gate-level workload run (ack_latency_gate.sh --saif)
  --final DIR          folder that holds LEVEL/11_final.* (build)
  --slice NAME         slice instance whose activity the slice takes (u_slice_0)
  --slice-result FILE  summary of the slice's run, for the top (OUT/cbt_slice/summary.txt)
  --case TCL           script that changes the database ahead of the drop analysis
  --out DIR            output folder (build/power_ir)
  --threads N          OpenROAD threads (1)
EOF
  exit 2
}

level=""
activity=""
final=$project/build
slice=u_slice_0
slice_result=""
case_tcl=""
out=$project/build/power_ir
threads=1
while [ $# -gt 0 ]; do
  case $1 in
    --level)        level=$2; shift ;;
    --activity)     activity=$(realpath -m "$2"); shift ;;
    --final)        final=$(realpath -m "$2"); shift ;;
    --slice)        slice=$2; shift ;;
    --slice-result) slice_result=$(realpath -m "$2"); shift ;;
    --case)         case_tcl=$(realpath -m "$2"); shift ;;
    --out)          out=$(realpath -m "$2"); shift ;;
    --threads)      threads=$2; shift ;;
    *)              usage ;;
  esac
  shift
done
[ -n "$level" ] && [ -n "$activity" ] || usage

fail() {
  echo "power_ir: $*" >&2
  echo "FAIL ($level)"
  exit 1
}

[ -s "$activity" ] || fail "no activity in $activity"
[ -z "$case_tcl" ] || [ -f "$case_tcl" ] || fail "no case $case_tcl"

# ============================================================================
# Activity scope
# ============================================================================
# The bench wraps the top netlist, whose own cells sit under u_gates
top_scope=biggar_cbt_tb/dut/u_gates
extra=()
case $level in
  cbt_slice)
    scope=$top_scope/$slice
    ;;
  biggar_cbt)
    scope=$top_scope
    slice_result=${slice_result:-$out/cbt_slice/summary.txt}
    [ -s "$slice_result" ] || fail "no slice result in $slice_result: run the slice first"
    slice_mw=$(awk '$1 == "power" && $2 == "Total" { print $3 }' "$slice_result")
    [ -n "$slice_mw" ] || fail "no total power in $slice_result"
    extra=(SLICE_MW="$slice_mw" SLICE_VIEWS="$final/cbt_slice/views")
    ;;
  *)
    usage
    ;;
esac
echo "activity of $level: $scope in $activity"

# OpenSTA's SAIF lexer takes no '/' inside a name, and most cell names of
# the flattened netlists carry one. Instance names are therefore written
# with '__' for '/', as power_ir.tcl renames the cells, and with escaped
# brackets, as the database keeps them. Nets with a '/' are inner nets,
# never ports, so they are left out, and so is every top scope after the
# bench's, since the parser takes only one.
mkdir -p "$out/$level"
names=$out/$level/activity.saif
awk '
  /^ \(INSTANCE / { tops++ }
  tops > 1 { next }
  /^ *\(INSTANCE / {
    name = $2
    gsub("/", "__", name)
    gsub(/\[/, "\\[", name)
    gsub(/\]/, "\\]", name)
    match($0, /^ */)
    print substr($0, 1, RLENGTH) "(INSTANCE " name
    next
  }
  /^ *\([^ ]+ \(T0 / && $1 ~ /\// { next }
  { print }
  END { print ")" }
' "$activity" > "$names" || fail "activity names not rewritten"

# ============================================================================
# Analysis
# ============================================================================
log=$out/$level/power_ir.log
start=$(date +%s)
status=0
env PROJECT="$project" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" THREADS="$threads" SIGNOFF_MODE=func \
  LEVEL="$level" FINAL_DIR="$final/$level" OUT_DIR="$out/$level" ACTIVITY="$names" ACTIVITY_SCOPE="$scope" \
  CASE="$case_tcl" "${extra[@]}" \
  openroad -no_init -no_splash -threads "$threads" -exit "$project/scripts/power_ir.tcl" > "$log" 2>&1 || status=$?
echo "analysis ($level): $(($(date +%s) - start)) s"

grep -E '^(RESULT|FAIL|case:)' "$log" || true
if [ $status -ne 0 ] || grep -q '^\[ERROR' "$log" || ! grep -q '^PASS' "$log"; then
  grep -m 3 -E '^\[ERROR|^Error' "$log" >&2 || true
  echo "FAIL ($level, exit $status, see $log)"
  exit 1
fi
echo "PASS ($level)"
