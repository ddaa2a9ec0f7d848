#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ack_latency_gate.sh - bench runs and acknowledge latency on netlists
# ----------------------------------------------------------------------------
set -euo pipefail

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}

usage() {
  cat <<EOF
usage: $0 (--rtl | --slice NETLIST [--top NETLIST]) [options]
  --rtl              simulate the RTL of design.json
  --slice NETLIST    gate-level netlist of cbt_slice, in all eight slices
  --top NETLIST      gate-level netlist of biggar_cbt (top RTL without it)
  --runs             every bench run of signoff/biggar_cbt.toml, not only the workload
  --case SED         sed script applied to a copy of the slice netlist
  --limit N          largest latency allowed per slice, in clk edges (11)
  --plusargs ARGS    run that the latency is measured in ("+test=workload +seed=1")
  --work DIR         build and log folder (build/ack_latency)
  --threads N        Verilator build threads (4)
  --timeout S        time limit of each simulation in seconds (3600)
  --saif FILE        write the activity under the bench's dut to FILE
EOF
  exit 2
}

rtl=0
top_netlist=""
slice_netlist=""
all_runs=0
case_sed=""
limit=11
plusargs="+test=workload +seed=1"
work=$project/build/ack_latency
threads=4
sim_timeout=3600
saif=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)      rtl=1 ;;
    --top)      top_netlist=$(realpath -m "$2"); shift ;;
    --slice)    slice_netlist=$(realpath -m "$2"); shift ;;
    --runs)     all_runs=1 ;;
    --case)     case_sed=$(realpath -m "$2"); shift ;;
    --limit)    limit=$2; shift ;;
    --plusargs) plusargs=$2; shift ;;
    --work)     work=$(realpath -m "$2"); shift ;;
    --threads)  threads=$2; shift ;;
    --timeout)  sim_timeout=$2; shift ;;
    --saif)     saif=$(realpath -m "$2"); shift ;;
    *)          usage ;;
  esac
  shift
done
if [ $rtl -eq 1 ]; then
  [ -z "$top_netlist$slice_netlist$case_sed" ] || usage
  label=rtl
elif [ -z "$slice_netlist" ]; then
  usage
elif [ -n "$top_netlist" ]; then
  label=gate_top
else
  label=gate_slice
fi

fail() {
  echo "ack_latency_gate: $*" >&2
  echo "FAIL"
  exit 1
}

# wrap NETLIST MODULE DATA_DELAY CLOCK_DELAY CLOCKS
# Renames MODULE of NETLIST to MODULE_gates and appends a wrapper of the old
# name that passes every input on after DATA_DELAY, or CLOCK_DELAY for the
# inputs named in CLOCKS (ns or a macro)
wrap() {
  local netlist=$1 module=$2 data_delay=$3 clock_delay=$4 clocks=$5
  local wrapped=$work/${module}_wrapped.v
  sed -E "s/^module $module *\(/module ${module}_gates (/" "$netlist" > "$wrapped"
  awk -v module="$module" -v data_delay="$data_delay" -v clock_delay="$clock_delay" -v clocks=" $clocks " '
    $0 ~ "^module " module "_gates \\(" {
      inside = 1
      header = $0
      sub(/_gates \(/, " (", header)
      open_list = ($0 !~ /\);/)
      next
    }
    inside && open_list { header = header "\n" $0; if ($0 ~ /\);/) open_list = 0; next }
    inside && /^endmodule/ { inside = 0 }
    inside && /^ *(input|output) / { sub(/^ */, "  "); sub(/;$/, ""); port[++count] = $0 }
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
          delay = index(clocks, " " name[i] " ") ? clock_delay : data_delay
          pin[i] = name[i] "_held"
          printf "  reg %s%s;\n", (n == 3) ? word[2] " " : "", pin[i]
          printf "  always @(%s) %s <= #(%s) %s;\n", name[i], pin[i], delay, name[i]
        }
      }
      printf "  %s_gates u_gates (\n", module
      for (i = 1; i <= count; i++) printf "    .%s(%s)%s\n", name[i], pin[i], (i < count) ? "," : ""
      print "  );"
      print "endmodule"
    }
  ' "$wrapped" > "$work/${module}_wrapper.v" || fail "no ports found in module $module of $netlist"
  cat "$work/${module}_wrapper.v" >> "$wrapped"
  grep -q '_held <= #' "$wrapped" || fail "the wrapper of $netlist holds no inputs"
  sources+=("$wrapped")
}

# ============================================================================
# Runs
# ============================================================================
cd "$project"
mkdir -p "$work"
rm -rf "$work/obj_$label" "$work"/sim_"$label"_*.log
runs=("$plusargs")
if [ $all_runs -eq 1 ]; then
  listed=$("$python" - signoff/biggar_cbt.toml <<'EOF'
import json
import sys
import tomllib

config = tomllib.load(open(sys.argv[1], "rb"))
for plusargs in json.load(open(config["design"]))["bench"]["plusargs"]:
    print(plusargs)
EOF
  ) || fail "no bench runs read from signoff/biggar_cbt.toml"
  [ -n "$listed" ] || fail "signoff/biggar_cbt.toml lists no bench runs"
  mapfile -t runs <<< "$listed"
  printf '%s\n' "${runs[@]}" | grep -qx -- "$plusargs" || fail "the bench runs do not include $plusargs"
fi

# ============================================================================
# Sources
# ============================================================================
bench_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
sources=()

if [ $rtl -eq 1 ]; then
  sources+=(rtl/model/fakeram7_64x256.sv $("$python" flow/design_files.py design.json))
else
  for netlist in "$slice_netlist" $top_netlist; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
  done
  grep -qE '^module cbt_slice *\(' "$slice_netlist" || fail "$slice_netlist does not define cbt_slice"
  if [ -n "$top_netlist" ]; then
    grep -qE '^module biggar_cbt *\(' "$top_netlist" || fail "$top_netlist does not define biggar_cbt"
  fi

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
  sources+=(tests/models/seq_cells.v tests/models/fakeram7_64x256.v)

  # Bad slice netlist of a self-test
  if [ -n "$case_sed" ]; then
    [ -f "$case_sed" ] || fail "no case $case_sed"
    sed -f "$case_sed" "$slice_netlist" > "$work/cbt_slice_case.v"
    cmp -s "$slice_netlist" "$work/cbt_slice_case.v" && fail "$case_sed changes nothing in $slice_netlist"
    slice_netlist=$work/cbt_slice_case.v
  fi

  if [ -n "$top_netlist" ]; then
    # In the netlists, logic fed only by signals that the bench writes through
    # its virtual interface was evaluated once, at time zero (the APB address
    # decode kept every access local), and a clock gate clocked straight from
    # the bench clock never opened. Every input of a wrapped netlist, the
    # clocks included, is therefore copied after it changes, by a process that
    # the simulator wakes on the change.
    wrap "$top_netlist" biggar_cbt 0.001 0.001 ""
    sources+=("$slice_netlist")
  else
    # The top's RTL flops have no clock-to-output delay, so the slice's data
    # inputs take it here, after the 1 ps of its clock
    wrap "$slice_netlist" cbt_slice '`CBT_CLOCK_TO_Q' 0.001 clk
    sources+=($("$python" flow/design_files.py design.json cbt_slice))
  fi
fi
sources+=(tests/ack_latency_monitor.sv $bench_files)

# Activity dump of the power check. Names that start with an underscore are
# traced too, because most nets of a synthesized netlist have such names.
# Only u_slice_0 of the eight slices is traced: with all eight, Verilator
# wrote about 2,000 C++ files, which did not build in useful time.
trace_flags=()
if [ -n "$saif" ]; then
  [ $all_runs -eq 0 ] || fail "--saif takes one run, not --runs"
  cat > "$work/saif_dump.sv" <<EOF
module saif_dump;
  initial begin
    \$dumpfile("$saif");
    \$dumpvars(0, biggar_cbt_tb.dut);
  end
endmodule

bind biggar_cbt_tb saif_dump u_saif_dump ();
EOF
  {
    echo '`verilator_config'
    for slice in 1 2 3 4 5 6 7; do
      echo "tracing_off -scope \"*.u_slice_$slice*\""
    done
  } > "$work/saif_dump.vlt"
  sources+=("$work/saif_dump.sv" "$work/saif_dump.vlt")
  trace_flags=(--trace-saif --trace-underscore)
  rm -f "$saif"
fi

# ============================================================================
# Build
# ============================================================================
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" "${trace_flags[@]}" \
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
# Simulations
# ============================================================================
failed=0
passed=0
latency_log=""
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/\+(test|seed)=//g; s/ +/_/g')
  log=$work/sim_${label}_$name.log
  status=0
  run_start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$sim_timeout" "$work/obj_$label/bench" +verilator+seed+1 $run +period_ns=1.0667 +ack_limit="$limit" \
    > "$log" 2>&1 || status=$?
  seconds=$(($(date +%s) - run_start))
  if [ $status -eq 124 ]; then
    verdict="TIMEOUT after $sim_timeout s"
  elif [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf 'run %-26s %-8s %6s s  exit %s\n' "$run" "$verdict" "$seconds" "$status"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    grep -m 5 -E 'BENCH FAIL|ERROR|Error|%Warning|%Error' "$log" >&2 || true
    echo "run $run did not end in BENCH PASS, see $log" >&2
    failed=1
  fi
  [ "$run" != "$plusargs" ] || latency_log=$log
done
if [ -n "$saif" ] && [ ! -s "$saif" ]; then
  echo "no activity written to $saif" >&2
  failed=1
fi

# ============================================================================
# Acknowledge latency
# ============================================================================
log=$latency_log
grep -E '^FIGURE ack_latency_max_cycles' "$log" || true
slices=$(grep -c '^ACK_LATENCY slice' "$log" || true)
if [ "$slices" -ne 8 ]; then
  echo "monitor reported $slices slices, not 8" >&2
  failed=1
fi
while read -r _ _ slice _ commands _ worst _ _ verdict; do
  printf 'slice %s  max %3s cycles  limit %s  %6s commands  %s\n' "$slice" "$worst" "$limit" "$commands" "$verdict"
  [ "$verdict" = PASS ] || failed=1
done < <(grep '^ACK_LATENCY slice' "$log")
grep '^ACK_MONITOR' "$log" || true
if ! grep -q '^ACK_MONITOR .* errors 0$' "$log"; then
  echo "monitor found acknowledge errors" >&2
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL ($label, $passed of ${#runs[@]} runs in BENCH PASS, latency limit $limit in $plusargs)"
  exit 1
fi
echo "PASS ($label, $passed of ${#runs[@]} runs in BENCH PASS, latency limit $limit in $plusargs)"
