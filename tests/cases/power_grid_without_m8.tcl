# ----------------------------------------------------------------------------
# power_grid_without_m8.tcl - top grid with its M8 straps taken off
# ----------------------------------------------------------------------------

# Sourced by power_ir.tcl before the feed points are placed. Every M8 strap
# of VDD and VSS is destroyed, while the vias and the pin shapes at the die
# edge stay, so that the bumps on M9 no longer reach the M7 straps below.
foreach name {VDD VSS} {
  set removed 0
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "case: $removed M8 straps of $name removed"
}
