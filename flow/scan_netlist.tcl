# ----------------------------------------------------------------------------
# scan_netlist.tcl - stitched netlist for the scan flush
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl

# Taps and fillers have no simulation model
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/${level}_scan.v"}]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "Wrote $netlist"
