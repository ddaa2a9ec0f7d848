#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ack_latency_gate.sh - acknowledge latency per slice in simulation
# ----------------------------------------------------------------------------
set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

usage() {
  cat <<EOF
usage: $0 (--rtl | --top NETLIST --slice NETLIST) [options]
  --rtl              simulate the RTL of design.json
  --top NETLIST      gate-level netlist of biggar_cbt
  --slice NETLIST    gate-level netlist of cbt_slice
  --limit N          largest latency allowed per slice, in clk edges (11)
  --plusargs ARGS    bench arguments ("+test=workload +seed=1")
  --work DIR         build and log folder (build/ack_latency)
  --threads N        Verilator build threads (4)
  --timeout S        simulation time limit in seconds (7200)
EOF
  exit 2
}

rtl=0
top_netlist=""
slice_netlist=""
limit=11
plusargs="+test=workload +seed=1"
work=$project/build/ack_latency
threads=4
sim_timeout=7200
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)      rtl=1 ;;
    --top)      top_netlist=$(realpath -m "$2"); shift ;;
    --slice)    slice_netlist=$(realpath -m "$2"); shift ;;
    --limit)    limit=$2; shift ;;
    --plusargs) plusargs=$2; shift ;;
    --work)     work=$(realpath -m "$2"); shift ;;
    --threads)  threads=$2; shift ;;
    --timeout)  sim_timeout=$2; shift ;;
    *)          usage ;;
  esac
  shift
done
if [ $rtl -eq 0 ] && { [ -z "$top_netlist" ] || [ -z "$slice_netlist" ]; }; then
  usage
fi

fail() {
  echo "ACK LATENCY FAIL: $*" >&2
  exit 1
}

# ============================================================================
# Sources
# ============================================================================
cd "$project"
mkdir -p "$work"
bench_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
sources=(rtl/model/fakeram7_64x256.sv)

if [ $rtl -eq 1 ]; then
  label=rtl
  sources+=($("$python" flow/design_files.py design.json))
else
  label=gate
  for netlist in "$top_netlist" "$slice_netlist"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  done
  grep -q '^module cbt_slice\b' "$slice_netlist" || fail "$slice_netlist does not define cbt_slice"
  grep -q '^module biggar_cbt\b' "$top_netlist" || fail "$top_netlist does not define biggar_cbt"

  # Combinational cells of the kit, renamed for the LVT and SLVT flavours
  cell_dir=$flow_home/platforms/asap7/verilog/stdcell
  mkdir -p "$work/cells"
  for group in AO INVBUF OA SIMPLE; do
    model=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    [ -n "$model" ] || fail "no $group cell models in $cell_dir"
    for vt in R L SL; do
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${group}_$vt.v"
      sources+=("$work/cells/${group}_$vt.v")
    done
  done

  # Top netlist behind a wrapper that passes its inputs on through a process
  # In the netlists, logic fed only by signals that the bench writes through
  # its virtual interface was evaluated once, at time zero (the APB address
  # decode kept every access local). In a small case, a clock gate clocked
  # straight from the bench clock never opened. Every input, the clocks
  # included, is therefore copied 1 ps after it changes, by a process that
  # the simulator wakes on the change.
  wrapped=$work/biggar_cbt_wrapped.v
  sed 's/^module biggar_cbt(/module biggar_cbt_gates(/' "$top_netlist" > "$wrapped"
  awk '
    /^module biggar_cbt_gates\(/ {
      inside = 1
      header = $0
      sub(/^module biggar_cbt_gates/, "module biggar_cbt", header)
      open_list = ($0 !~ /\);/)
      next
    }
    inside && open_list { header = header "\n" $0; if ($0 ~ /\);/) open_list = 0; next }
    inside && /^endmodule/ { inside = 0 }
    inside && /^  (input|output) / { sub(/;$/, ""); port[++count] = $0 }
    END {
      if (count == 0) exit 1
      print ""
      print "`timescale 1ns/1ps"
      print header
      for (i = 1; i <= count; i++) print port[i] ";"
      for (i = 1; i <= count; i++) {
        n = split(port[i], word, " ")
        name[i] = word[n]
        pin[i] = name[i]
        if (word[1] == "input") {
          pin[i] = name[i] "_held"
          printf "  reg %s%s;\n", (n == 3) ? word[2] " " : "", pin[i]
          printf "  always @(%s) %s <= #0.001 %s;\n", name[i], pin[i], name[i]
        }
      }
      print "  biggar_cbt_gates u_gates ("
      for (i = 1; i <= count; i++) printf "    .%s(%s)%s\n", name[i], pin[i], (i < count) ? "," : ""
      print "  );"
      print "endmodule"
    }
  ' "$wrapped" > "$work/biggar_cbt_wrapper.v" || fail "no ports found in module biggar_cbt of $top_netlist"
  cat "$work/biggar_cbt_wrapper.v" >> "$wrapped"
  held=$(grep -c '_held <= #0.001' "$wrapped" || true)
  [ "$held" -gt 0 ] || fail "the wrapper of $top_netlist holds no inputs"

  sources+=(tests/models/seq_cells.v "$wrapped" "$slice_netlist")
fi
sources+=(tests/ack_latency_monitor.sv $bench_files)

# ============================================================================
# Build
# ============================================================================
start=$(date +%s)
rm -rf "$work/obj_$label"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      --top-module biggar_cbt_tb --Mdir "$work/obj_$label" -o bench \
      --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      -Itb -Irtl "${sources[@]}" > "$work/build_$label.log" 2>&1; then
  tail -n 20 "$work/build_$label.log" >&2
  fail "Verilator build failed, see $work/build_$label.log"
fi
built=$(date +%s)
echo "build ($label): $((built - start)) s"

# ============================================================================
# Simulation
# ============================================================================
log=$work/sim_$label.log
status=0
# shellcheck disable=SC2086
timeout "$sim_timeout" "$work/obj_$label/bench" +verilator+seed+1 $plusargs +period_ns=1.0667 +ack_limit="$limit" \
  > "$log" 2>&1 || status=$?
echo "simulation ($label): $(($(date +%s) - built)) s, exit $status"
[ $status -ne 124 ] || fail "simulation timed out after $sim_timeout s, see $log"

# ============================================================================
# Verdict
# ============================================================================
grep -E '^FIGURE ack_latency_max_cycles' "$log" || true
failed=0
slices=$(grep -c '^ACK_LATENCY slice' "$log" || true)
if [ "$slices" -ne 8 ]; then
  echo "monitor reported $slices slices, not 8" >&2
  failed=1
fi
while read -r _ _ slice _ commands _ worst _ _ verdict; do
  printf 'slice %s  max %3s cycles  limit %s  %6s commands  %s\n' "$slice" "$worst" "$limit" "$commands" "$verdict"
  [ "$verdict" = PASS ] || failed=1
done < <(grep '^ACK_LATENCY slice' "$log")
grep '^ACK_MONITOR' "$log"
if ! grep -q '^ACK_MONITOR .* errors 0$' "$log"; then
  echo "monitor found acknowledge errors" >&2
  failed=1
fi
if ! grep -q '^BENCH PASS' "$log"; then
  grep -m 5 -E 'BENCH FAIL|ERROR|Error' "$log" >&2 || true
  echo "bench did not end in BENCH PASS, see $log" >&2
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "ACK LATENCY FAIL ($label, $plusargs, limit $limit)"
  exit 1
fi
echo "ACK LATENCY PASS ($label, $plusargs, limit $limit)"
