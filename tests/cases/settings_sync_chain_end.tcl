# ----------------------------------------------------------------------------
# settings_sync_chain_end.tcl - every flop named a synchronizer first stage
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/settings.tcl
# Expected: chain 0 ends on the synchronizer stage
set sync_first_stage {_DFF}
