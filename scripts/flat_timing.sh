#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh - flat timing in both modes at both corners
# ----------------------------------------------------------------------------
set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  cat <<EOF
usage: $0 --top-netlist V --slice-netlist V (--top-spef S --slice-spef S | --no-parasitics) [options]
  --top-netlist V    final netlist of biggar_cbt
  --slice-netlist V  final netlist of cbt_slice
  --top-spef S       parasitics of the top; {corner} in the name becomes slow or fast
  --slice-spef S     parasitics of the slice, read once for each instance
  --no-parasitics    time without wire parasitics; every result is then a FAIL
  --case FILE        sed script applied to a copy of the top netlist (tests/cases)
  --ideal-clocks     keep clocks ideal, for netlists without a clock tree
  --unannotated N    drivers allowed without parasitics (0)
  --out DIR          reports and logs (build/flat_timing)
  --threads N        threads of each sta run (4)
  --modes "M ..."     modes to time (func shift)
  --corners "C ..."   corners to time (slow fast)
EOF
  exit 2
}

top_netlist=""
slice_netlist=""
top_spef=""
slice_spef=""
no_parasitics=0
case_file=""
clock_tree=1
unannotated=0
out=$project/build/flat_timing
threads=4
modes="func shift"
corners="slow fast"
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist)   top_netlist=$(realpath -m "$2"); shift ;;
    --slice-netlist) slice_netlist=$(realpath -m "$2"); shift ;;
    --top-spef)      top_spef=$(realpath -m "$2"); shift ;;
    --slice-spef)    slice_spef=$(realpath -m "$2"); shift ;;
    --no-parasitics) no_parasitics=1 ;;
    --case)          case_file=$2; shift ;;
    --ideal-clocks)  clock_tree=0 ;;
    --unannotated)   unannotated=$2; shift ;;
    --out)           out=$(realpath -m "$2"); shift ;;
    --threads)       threads=$2; shift ;;
    --modes)         modes=$2; shift ;;
    --corners)       corners=$2; shift ;;
    *)               usage ;;
  esac
  shift
done
[ -n "$top_netlist" ] && [ -n "$slice_netlist" ] || usage
if [ $no_parasitics -eq 0 ] && { [ -z "$top_spef" ] || [ -z "$slice_spef" ]; }; then
  usage
fi
mkdir -p "$out"

# A tampered copy of the top netlist for the check's own test
if [ -n "$case_file" ]; then
  [ -f "$project/$case_file" ] || { echo "case $case_file is missing" >&2; exit 2; }
  sed -f "$project/$case_file" "$top_netlist" > "$out/top_case.v"
  top_netlist=$out/top_case.v
fi

failed=0
for mode in $modes; do
  case $mode in func|shift) ;; *) echo "unknown mode $mode" >&2; exit 2 ;; esac
  for corner in $corners; do
    case $corner in slow|fast) ;; *) echo "unknown corner $corner" >&2; exit 2 ;; esac
    name=${mode}_${corner}
    start=$(date +%s)
    status=0
    env TOP_NETLIST="$top_netlist" SLICE_NETLIST="$slice_netlist" \
        TOP_SPEF="${top_spef//\{corner\}/$corner}" SLICE_SPEF="${slice_spef//\{corner\}/$corner}" \
        FLAT_NO_PARASITICS=$no_parasitics FLAT_CLOCK_TREE=$clock_tree FLAT_UNANNOTATED_MAX="$unannotated" \
        FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_REPORT="$out/$name.rpt" \
      sta -no_init -no_splash -threads "$threads" -exit "$project/scripts/flat_timing.tcl" \
      > "$out/$name.log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))

    # Only the script's own verdict line, with a zero exit, is a pass
    verdict=FAIL
    if [ $status -eq 0 ] && grep -q "^FLAT TIMING PASS $mode $corner\$" "$out/$name.log"; then
      verdict=PASS
    else
      failed=1
    fi
    setup=$(awk '$1 == "setup" && $2 == "WNS" {print $3}' "$out/$name.rpt" 2>/dev/null || true)
    hold=$(awk '$1 == "hold" && $2 == "WNS" {print $3}' "$out/$name.rpt" 2>/dev/null || true)
    reason=$(grep -m 1 '^FAIL ' "$out/$name.log" | cut -c 6- || true)
    [ $status -eq 0 ] || [ -n "$reason" ] || reason="sta exited with $status, see $out/$name.log"
    grep -q '^NO PARASITICS' "$out/$name.log" && reason="NO PARASITICS"
    printf '%-5s %-4s  %s  setup WNS %s ps  hold WNS %s ps  %4d s%s\n' "$mode" "$corner" "$verdict" \
      "${setup:--}" "${hold:--}" "$elapsed" "${reason:+  ($reason)}"
  done
done
exit $failed
