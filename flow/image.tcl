# ----------------------------------------------------------------------------
# image.tcl - placed layout picture
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/settings.tcl
read_db $::env(INPUT_DB)
set def_file [file rootname $::env(IMAGE)].def
write_def $def_file

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/$sram_master.lef]
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$::env(LEVEL) eq "biggar_cbt"} {
  lappend lef_files $::env(SLICE_VIEWS)/cbt_slice.lef
}
# KLayout's Qt may warn on its standard error, so only the exit code fails
exec -ignorestderr $::env(PYTHON_EXE) $::env(PROJECT)/flow/image.py $def_file $::env(IMAGE) {*}$lef_files
file delete $def_file
