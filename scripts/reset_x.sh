#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh - four-state reset simulation of the top in Icarus
# ----------------------------------------------------------------------------
set -euo pipefail

usage() {
  echo "usage: $0 [--last-with-valid] [--case PATCH] [--expect-fail SIGNAL] [--work DIR]" >&2
  exit 2
}

project=$(cd "$(dirname "$0")/.." && pwd)
work=""
case_patch=""
expect_fail=""
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --last-with-valid) plusargs+=(+last_with_valid) ;;
    --case)            case_patch=$(realpath "$2"); shift ;;
    --expect-fail)     expect_fail=$2; shift ;;
    --work)            work=$2; shift ;;
    *)                 usage ;;
  esac
  shift
done

for tool in iverilog vvp patch "${PYTHON_EXE:-python3}"; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x: $tool not found" >&2
    exit 1
  fi
done

# The Icarus workarounds here are written for version 13
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "reset_x: $(command -v iverilog) is not Icarus 13 or later" >&2
  exit 1
fi

if [ -z "$work" ]; then
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work"

# ============================================================================
# Sources
# ============================================================================
# A copy of the RTL, so that a test case can be patched in without touching
# rtl/. The drain engine is rewritten where Icarus rejects its indexing.
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
mapfile -t files < <(cd "$project" && "${PYTHON_EXE:-python3}" -c \
  'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ ${#files[@]} -eq 0 ]; then
  echo "reset_x: no sources in design.json" >&2
  exit 1
fi
for file in "${files[@]}" rtl/model/fakeram7_64x256.sv; do
  mkdir -p "$work/$(dirname "$file")"
  cp "$project/$file" "$work/$file"
done

if [ -n "$case_patch" ]; then
  patch -d "$work" -p1 --no-backup-if-mismatch < "$case_patch"
fi

engine="$work/rtl/cbt_drain_engine.sv"
sed -f "$project/tests/reset_x/icarus_indexing.sed" "$engine" > "$engine.icarus"
if cmp -s "$engine" "$engine.icarus"; then
  echo "reset_x: tests/reset_x/icarus_indexing.sed no longer matches cbt_drain_engine.sv" >&2
  exit 1
fi
mv "$engine.icarus" "$engine"

# ============================================================================
# Compile and run
# ============================================================================
start=$(date +%s)
(cd "$work" && iverilog -g2012 -o reset_x.vvp -s reset_x_tb \
   "${files[@]}" rtl/model/fakeram7_64x256.sv "$project/tests/reset_x/reset_x_tb.sv") \
   > "$work/compile.log" 2>&1 || { cat "$work/compile.log" >&2; echo "reset_x: compile failed" >&2; exit 1; }
if grep -q -i 'error' "$work/compile.log"; then
  cat "$work/compile.log" >&2
  echo "reset_x: compile reported errors" >&2
  exit 1
fi

status=0
vvp -n "$work/reset_x.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
echo "reset_x: compile and run took $(( $(date +%s) - start )) s"

# ============================================================================
# Verdict
# ============================================================================
if [ -n "$expect_fail" ]; then
  if [ "$status" -ne 0 ] && grep -q '^reset_x: FAIL' "$work/run.log" \
     && grep -q "^reset_x: unknown on .*$expect_fail\$" "$work/run.log"; then
    echo "reset_x: failed on $expect_fail as expected"
    exit 0
  fi
  echo "reset_x: expected a FAIL naming $expect_fail" >&2
  exit 1
fi

if [ "$status" -ne 0 ] || ! grep -q '^reset_x: PASS' "$work/run.log"; then
  echo "reset_x: check failed (exit status $status)" >&2
  exit 1
fi
