# ----------------------------------------------------------------------------
# handoff_sdc.tcl - resolved constraints of one mode
# ----------------------------------------------------------------------------

# The port budgets name the register nearest the mean clock arrival, which
# is found here on the final database and written as a reference pin
set ::clock_tree_built 1
source $::env(PROJECT)/flow/open.tcl
write_sdc -no_timestamp $::env(SDC_FILE)
