# ----------------------------------------------------------------------------
# routed_wire_above_layers.tcl - stray wires above the limit and in the keep-out
# ----------------------------------------------------------------------------

# Sourced by check_routed.tcl after the database is read. The first signal
# net with two or more pins gets one segment on the layer above the level's
# limit, and at the top a second net gets one on M5 across the keep-out.
proc case_wire {net layer_name x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "case: [$net getName] wired on $layer_name"
}

set case_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend case_nets $net
  }
  if {[llength $case_nets] == 2} {
    break
  }
}

set core [$block getCoreArea]
set above [expr {$level eq "cbt_slice" ? "M7" : "M8"}]
case_wire [lindex $case_nets 0] $above [$core xMin] [$core yMin] [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
if {$level eq "biggar_cbt"} {
  set middle_x [expr {($keep_x0 + $keep_x1) / 2}]
  set middle_y [expr {($keep_y0 + $keep_y1) / 2}]
  case_wire [lindex $case_nets 1] M5 [expr {$middle_x - 5 * $dbu}] $middle_y [expr {$middle_x + 5 * $dbu}] $middle_y
}
