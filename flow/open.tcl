# ----------------------------------------------------------------------------
# open.tcl - libraries and database for one flow stage
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/settings.tcl
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "WC"}]
set_thread_count $::env(THREADS)

# Libraries of the corner, or of every corner a stage names in ::flow_corners
suppress_message STA 1212
set lib_dir     $platform_dir/lib/NLDM
set corner_tag  [dict get {WC SS TC TT BC FF} $corner]
set corner_role [dict get {WC slow TC typical BC fast} $corner]
set corners     [expr {[info exists ::flow_corners] ? $::flow_corners : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}[lmap name $corners {dict get {WC slow TC typical BC fast} $name}]
}
foreach name $corners {
  set tag  [dict get {WC SS TC TT BC FF} $name]
  set role [dict get {WC slow TC typical BC fast} $name]
  set only [expr {[llength $corners] > 1 ? [list -corner $role] : {}}]
  foreach vt $vt_names {
    read_liberty {*}$only $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$only $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$only $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$only $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$only $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  if {$level eq "cbt_slice"} {
    read_liberty {*}$only $lib_dir/fakeram7_64x256.lib
  } else {
    read_liberty {*}$only $::env(SLICE_VIEWS)/cbt_slice_${role}.lib
  }
}

# Database of the previous stage, or the netlist for the first one
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$level eq "cbt_slice"} {
    read_lef $platform_dir/lef/fakeram7_64x256.lef
  } else {
    read_lef $::env(SLICE_VIEWS)/cbt_slice.lef
  }
  read_verilog $build_dir/1_synth.v
  link_design $level
}

# Constraints, parasitics and cells that repair may not use
set sdc_file $::env(PROJECT)/constraints/$level.sdc
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Wire length bound of design repair
set wire_length [dict get $max_wire_length $level]
set wire_args   [expr {[llength $wire_length] ? [list -max_wire_length $wire_length] : {}}]
