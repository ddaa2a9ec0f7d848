#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_readback.sh - hand-off views read back in fresh tools
# ----------------------------------------------------------------------------
set -euo pipefail

usage() {
  echo "usage: $0 [--work DIR] HANDOFF_DIR" >&2
  exit 2
}

project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=""
handoff=""
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$(realpath -m "$2"); shift ;;
    -*)     usage ;;
    *)      handoff=$(realpath -m "$1") ;;
  esac
  shift
done
[ -n "$handoff" ] || usage
work=${work:-$handoff/readback}
rm -rf "$work"
mkdir -p "$work"

for tool in openroad sta klayout; do
  if ! command -v $tool > /dev/null; then
    echo "handoff_readback: $tool not found" >&2
    exit 1
  fi
done

levels="cbt_slice biggar_cbt"
roles="slow typical fast"
modes="func shift"
failed=0
results=$work/results

result() {
  echo "$1" | tee -a "$results"
  case $1 in FAIL*) failed=$((failed + 1)) ;; esac
}

# ============================================================================
# Files
# ============================================================================
missing=0
for level in $levels; do
  files="$level.odb $level.gds $level.v $level.lef"
  for role in $roles; do
    files="$files ${level}_$role.lib ${level}_$role.spef"
  done
  for mode in $modes; do
    files="$files ${level}_$mode.sdc"
  done
  for file in $files; do
    if [ ! -s "$handoff/$level/$file" ]; then
      result "FAIL files: $level/$file is missing or empty"
      missing=1
    fi
  done
done
if [ $missing -ne 0 ]; then
  echo "handoff_readback: views missing, nothing read" >&2
  exit 1
fi

# ============================================================================
# Sessions
# ============================================================================
# Kit libraries of one corner. Their own warnings come before the marker
# line, so that only the hand-off views are judged.
cat > "$work/kit.tcl" <<'EOF'
source $::env(PROJECT)/flow/settings.tcl
proc read_kit {role} {
  global platform_dir vt_names sram_master
  set lib_dir $platform_dir/lib/NLDM
  set tag [dict get {slow SS typical TT fast FF} $role]
  foreach vt $vt_names {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/$sram_master.lib
  puts "READBACK views"
}

# The level's netlist, at the top on the slice's Liberty of the corner
proc read_level {level role} {
  set views $::env(HANDOFF)
  read_kit $role
  if {$level eq "biggar_cbt"} {
    read_liberty $views/cbt_slice/cbt_slice_$role.lib
  }
  read_verilog $views/$level/$level.v
  link_design $level
}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "READBACK FAIL $message"
  }
}
EOF

# session NAME TOOL SCRIPT: the tool must exit 0, print no warning or error
# after the marker line, report no READBACK FAIL and reach its last line
session() {
  local name=$1 tool=$2 script=$3
  local log=$work/$name.log
  local status=0
  case $tool in
    openroad) openroad -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1 || status=$? ;;
    sta)      sta -no_init -no_splash -exit "$script" > "$log" 2>&1 || status=$? ;;
    klayout)  klayout -b -r "$script" > "$log" 2>&1 || status=$? ;;
  esac
  local problems
  problems=$(sed -n '/^READBACK views/,$p' "$log" |
             grep -E '^(Warning|Error|ERROR|\[WARNING|\[ERROR)|READBACK FAIL' || true)
  if [ $status -ne 0 ]; then
    result "FAIL $name: exit $status, see $log"
  elif ! grep -q '^READBACK views' "$log"; then
    result "FAIL $name: the session ended before the views, see $log"
  elif [ -n "$problems" ]; then
    result "FAIL $name: $(echo "$problems" | head -n 3 | tr '\n' ' ')"
  elif ! grep -q '^READBACK done' "$log"; then
    result "FAIL $name: the session stopped before its checks ended, see $log"
  else
    result "PASS $name: $(grep -h '^READBACK done' "$log" | sed 's/^READBACK done //' | head -n 1)"
  fi
}

export PROJECT=$project HANDOFF=$handoff WORK=$work

# ============================================================================
# Abstracts and databases in OpenROAD
# ============================================================================
# Each abstract against its own database: outline and pin names
cat > "$work/abstract.tcl" <<'EOF'
set level $::env(LEVEL)
puts "READBACK views"
read_db $::env(HANDOFF)/$level/$level.odb
set block [ord::get_db_block]
read_lef $::env(HANDOFF)/$level/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "READBACK FAIL no macro $level in $level.lef"
  exit 1
}
set die [$block getDieArea]
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
if {!$size_ok} {
  puts "READBACK FAIL $level.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] (DBU)"
}
set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing [lmap port $ports {if {$port in $pins} continue; set port}]
set extra [lmap pin $pins {if {$pin in $ports} continue; set pin}]
if {[llength $missing] || [llength $extra]} {
  puts "READBACK FAIL $level.lef lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
}
puts "READBACK done [llength $pins] pins, [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um"
EOF

# The top's netlist linked on the slice's abstract and slow model
cat > "$work/top_lef.tcl" <<'EOF'
source $::env(WORK)/kit.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_kit slow
read_lef $::env(HANDOFF)/cbt_slice/cbt_slice.lef
read_liberty $::env(HANDOFF)/cbt_slice/cbt_slice_slow.lib
read_verilog $::env(HANDOFF)/biggar_cbt/biggar_cbt.v
link_design biggar_cbt
set slices 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cbt_slice"} {
    incr slices
  }
}
if {$slices != 8} {
  puts "READBACK FAIL $slices instances of cbt_slice linked, 8 expected"
}
puts "READBACK done top linked on cbt_slice.lef, $slices slices"
EOF

for level in $levels; do
  LEVEL=$level session abstract_$level openroad "$work/abstract.tcl"
done
session top_on_slice_lef openroad "$work/top_lef.tcl"

# ============================================================================
# Timing models, parasitics and constraints in OpenSTA
# ============================================================================
# Each level's model against its netlist: pin names, directions and arcs.
# At the top the slice's model of the same corner is linked as well.
cat > "$work/liberty.tcl" <<'EOF'
source $::env(WORK)/kit.tcl
set level $::env(LEVEL)
set role $::env(ROLE)
read_level $level $role
read_liberty $::env(HANDOFF)/$level/${level}_$role.lib
set cell [get_lib_cells -quiet ${level}_$role/$level]
if {$cell eq ""} {
  puts "READBACK FAIL no cell $level in ${level}_$role.lib"
  exit 1
}
# Bit pins only, since the model lists each bus as well as its bits. The
# model also keeps VDD and VSS as plain inputs, and the netlist is written
# without supply ports.
set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$name ni {VDD VSS} && [lsearch -glob $names "$name\\\[*"] < 0} {
    lappend pins $name:$direction
  }
}
set ports [lmap port [get_ports *] {format %s:%s [get_full_name $port] [get_property $port direction]}]
set pins [lsort $pins]
set ports [lsort $ports]
set missing [lmap port $ports {if {$port in $pins} continue; set port}]
set extra [lmap pin $pins {if {$pin in $ports} continue; set pin}]
check {![llength $missing] && ![llength $extra]} \
  "${level}_$role.lib lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
set arcs [llength [join [get_timing_edges -of_objects $cell]]]
check {$arcs > 0} "${level}_$role.lib has no timing arc"
puts "READBACK done [llength $pins] pins, $arcs arc sets"
EOF

cat > "$work/spef.tcl" <<'EOF'
source $::env(WORK)/kit.tcl
set level $::env(LEVEL)
set role $::env(ROLE)
read_level $level $role
read_spef $::env(HANDOFF)/$level/${level}_$role.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  puts "READBACK FAIL report_parasitic_annotation gave no counts"
  exit 1
}

# A driver without loads (an unread input, a clock tree's load cell) has no
# wire to annotate and times nothing, so it is counted apart, as flat timing
# counts it
proc has_loads {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}
set missing {}
set idle 0
foreach line [split $text \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    if {[has_loads $name]} {
      lappend missing $name
    } else {
      incr idle
    }
  }
}
check {[llength $missing] == 0 && $partial == 0} \
  "[llength $missing] drivers with loads unannotated ([lrange $missing 0 4]), $partial partially"
puts "READBACK done [llength [get_nets -hierarchical *]] nets, $idle drivers without loads unannotated"
EOF

cat > "$work/sdc.tcl" <<'EOF'
source $::env(WORK)/kit.tcl
set level $::env(LEVEL)
read_level $level slow
read_sdc $::env(HANDOFF)/$level/${level}_$::env(MODE).sdc
set clocks [lmap clock [all_clocks] {get_name $clock}]
check {[llength $clocks] > 0} "${level}_$::env(MODE).sdc defines no clock"
puts "READBACK done clocks $clocks"
EOF

for level in $levels; do
  for role in $roles; do
    LEVEL=$level ROLE=$role session liberty_${level}_$role sta "$work/liberty.tcl"
  done
done
for level in $levels; do
  for role in $roles; do
    LEVEL=$level ROLE=$role session spef_${level}_$role sta "$work/spef.tcl"
  done
done
for level in $levels; do
  for mode in $modes; do
    LEVEL=$level MODE=$mode session sdc_${level}_$mode sta "$work/sdc.tcl"
  done
done

# ============================================================================
# Layouts in KLayout
# ============================================================================
# One top cell of the level's name. At the top the slice must be drawn,
# since a top streamed without the slice's GDS keeps it as an empty cell.
cat > "$work/gds.py" <<'EOF'
import os
import pya

level = os.environ["LEVEL"]
print("READBACK views")
layout = pya.Layout()
layout.read(os.path.join(os.environ["HANDOFF"], level, level + ".gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    print("READBACK FAIL top cells %s, %s expected" % (tops, level))
slice_cell = layout.cell("cbt_slice")
if slice_cell is None or slice_cell.bbox().empty():
    print("READBACK FAIL cbt_slice is missing or empty in %s.gds" % level)
box = layout.top_cell().dbbox()
print("READBACK done %d cells, %.3f x %.3f um" % (layout.cells(), box.width(), box.height()))
EOF

for level in $levels; do
  LEVEL=$level session gds_$level klayout "$work/gds.py"
done

# ============================================================================
# Verdict
# ============================================================================
if [ $failed -ne 0 ]; then
  echo "handoff_readback: $failed of $(wc -l < "$results") views failed, logs in $work" >&2
  exit 1
fi
echo "handoff_readback: all $(wc -l < "$results") views read back"
