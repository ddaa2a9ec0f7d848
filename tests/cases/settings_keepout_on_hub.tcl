# ----------------------------------------------------------------------------
# settings_keepout_on_hub.tcl - hub too narrow for a centred keep-out
# ----------------------------------------------------------------------------

# Strip and hub widths that centre the keep-out on the hub, 16.3 um east of
# the die's middle
source $::env(PROJECT)/flow/settings.tcl
# Expected: hub_width 64.584 um is less than
set west_strip_width 43.2
set hub_width        64.584
