# ----------------------------------------------------------------------------
# pdn_top.tcl - top power grid, slice joins and reset registers
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: rails, M7 straps, and M8 and M9 over the whole die
# The cut pitches keep V6 and V8 arrays at the spacing the rule deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 supply pins under the M7 straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cbt_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ============================================================================
# Reset registers
# ============================================================================
source $::env(PROJECT)/flow/reset_sites.tcl

write_db $build_dir/4_pdn.odb
