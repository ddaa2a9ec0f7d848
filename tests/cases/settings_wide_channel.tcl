# ----------------------------------------------------------------------------
# settings_wide_channel.tcl - flow settings with a 16 um channel
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/settings.tcl
# Expected: channel_width is 16.0 um
set channel_width 16.0
