# ----------------------------------------------------------------------------
# check_routed.tcl - floorplan, Vt and routing targets of a routed level
# ----------------------------------------------------------------------------

# Floorplan and scan targets first, with their verdict held back
set floorplan_verdict_deferred 1
source $::env(PROJECT)/scripts/check_floorplan.tcl
set tech [[ord::get_db] getTech]

# Cases that tamper with the database in memory, for the check's own test
if {[info exists ::env(ROUTED_CASE)] && $::env(ROUTED_CASE) ne ""} {
  source $::env(PROJECT)/$::env(ROUTED_CASE)
}

# ============================================================================
# SLVT share
# ============================================================================
# Counted as the flow reports count it: standard cells of this level, taps
# and fillers left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %d%%)" $slvt $cells $slvt_pct $slvt_cap_pct]
if {$cells == 0} {
  fail "no standard cells in $level"
}
if {$slvt_pct > $slvt_cap_pct} {
  fail [format "SLVT share %.1f%% is above %d%%" $slvt_pct $slvt_cap_pct]
}

# ============================================================================
# Routing layers and keep-out
# ============================================================================
set top_number [[$tech findLayer $max_layer] getRoutingLevel]
set keepout_top [[$tech findLayer [lindex $keepout_layers end]] getRoutingLevel]
set paths     [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set shape_ref [odb::dbWirePathShape]
set routed 0
set unrouted {}
set above {}
set in_keepout {}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr routed
  $paths begin $wire
  set highest 0
  set crossing 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape_ref]} {
      set shape [$shape_ref cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set upper [[$via getTopLayer] getRoutingLevel]
        set lower [[$via getBottomLayer] getRoutingLevel]
      } else {
        set upper [[$shape getTechLayer] getRoutingLevel]
        set lower $upper
      }
      set highest [expr {max($highest, $upper)}]
      if {$level eq "biggar_cbt" && $lower <= $keepout_top &&
          [$shape xMin] < $keep_x1 && [$shape xMax] > $keep_x0 &&
          [$shape yMin] < $keep_y1 && [$shape yMax] > $keep_y0} {
        set crossing 1
      }
    }
  }
  if {$highest > $top_number} {
    lappend above [$net getName]
  }
  if {$crossing} {
    lappend in_keepout [$net getName]
  }
}

# Special wiring belongs to the grid, which at the slice must stay on its
# own layers as well
if {$level eq "cbt_slice"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_number} {
          lappend above "[$net getName] (special)"
          break
        }
      }
    }
  }
}

puts "routed nets $routed, unrouted [llength $unrouted], above $max_layer [llength $above]"
if {$routed == 0} {
  fail "$level has no routed signal nets"
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] signal nets have no wiring, first [lindex $unrouted 0]"
}
if {[llength $above]} {
  fail "[llength $above] nets are routed above $max_layer, first [lindex $above 0]"
}
if {$level eq "biggar_cbt"} {
  puts "signal nets in the keep-out [llength $in_keepout]"
  if {[llength $in_keepout]} {
    fail "[llength $in_keepout] signal nets are wired on M1 to M$keepout_top inside the keep-out, first [lindex $in_keepout 0]"
  }
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $failures]} {
  error "check_routed: [llength $failures] failures in $level"
}
puts "check_routed: $level passed"
