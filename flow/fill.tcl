# ----------------------------------------------------------------------------
# fill.tcl - filler cells in every free site
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT)/flow/open.tcl

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/10_fill.odb
