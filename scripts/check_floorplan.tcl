# ----------------------------------------------------------------------------
# check_floorplan.tcl - floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

# Settings under test, normally the flow's own
source $::env(PROJECT)/$::env(SETTINGS)
set level $::env(LEVEL)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Cases that tamper with the database in memory, for the check's own test
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  source $::env(PROJECT)/$::env(FLOORPLAN_CASE)
}
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Settings
# ============================================================================
# Targets of the Biggar-CBT Specification, section 6
set utilization_target    53.0
set utilization_tolerance 5.0
if {abs($slice_utilization * 100 - $utilization_target) > 0.01} {
  fail "slice utilization setting is [expr {$slice_utilization * 100}]%, not $utilization_target%"
}
foreach {name value} [list channel_width $channel_width spine_width $spine_width] {
  if {$value > 12.0 || $value <= 0} {
    fail "$name is $value um, more than 12 um"
  }
}
# A keep-out centred on the die lies in the hub only if the hub also covers
# the difference between the west strip and the east margin
set hub_needed [expr {$keepout_size + 2 * $macro_halo + abs($west_strip_width - $east_margin_width)}]
if {$hub_width < $hub_needed - 0.0005} {
  fail "hub_width $hub_width um is less than the $hub_needed um that holds the keep-out centred on the die"
}
if {$keepout_size != 50.0 || $keepout_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "keep-out is $keepout_size um on $keepout_layers, not 50 um on M1 to M7"
}
if {$slice_max_layer ne "M6" || $top_max_layer ne "M7"} {
  fail "routing layers are $slice_max_layer (slice) and $top_max_layer (top), not M6 and M7"
}
if {$slice_chains != 4 || $top_clk_chains != 4} {
  fail "scan chains are $slice_chains (slice) and $top_clk_chains (top clk), not 4 and 4"
}

# ============================================================================
# Pins and layers
# ============================================================================
set die [$block getDieArea]
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set max_number [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $::max_number} {
        fail "pin [$bterm getName] is on [$layer getName], above $::max_layer"
      }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  if {$level eq "cbt_slice"} {
    set expected [expr {[regexp {^fti_} $name] ? "west" : [regexp {^(drn|fto)_} $name] ? "east" : "south"}]
  } else {
    set expected [expr {[regexp {^(p[a-z]+|scan_|test_mode)} $name] ? "south" : "west"}]
  }
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, not the $expected edge"
  }
}

# ============================================================================
# Slice floorplan
# ============================================================================
if {$level eq "cbt_slice"} {
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilization %.1f%% (target %.0f%% +/- %.0f points)" $utilization $utilization_target $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is outside %.0f%% +/- %.0f points" $utilization $utilization_target $utilization_tolerance]
  }

  # SRAM pins face the logic between the two stacks
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    set west_half [expr {[$box xMin] + [$box xMax] < [$die xMax]}]
    set expected [expr {$west_half ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "SRAM [$inst getName] is [$inst getOrient], its pins do not face the logic"
    }
  }

  # Mirrored copies keep their pins on the top's tracks
  foreach {side step} [list [um [$die dx]] $macro_step_x [um [$die dy]] $macro_step_y] {
    set remainder [expr {fmod($side - $step / 2, $step)}]
    if {$remainder > 0.0005 && $remainder < $step - 0.0005} {
      fail "slice side $side um is not an odd multiple of [expr {$step / 2}] um"
    }
  }
}

# ============================================================================
# Top floorplan
# ============================================================================
if {$level eq "biggar_cbt"} {
  set boxes {}
  foreach {name column row} $slice_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "slice $name is missing"
      continue
    }
    set expected [dict get $slice_orient [list $column $row]]
    if {[$inst getOrient] ne $expected} {
      fail "slice $name is [$inst getOrient], not $expected"
    }
    dict set boxes $column,$row [$inst getBBox]
  }

  # Channels between columns 0 and 1 and columns 2 and 3, and the spine
  foreach row {0 1} {
    foreach {west east} {0 1 2 3} {
      set gap [um [expr {[[dict get $boxes $east,$row] xMin] - [[dict get $boxes $west,$row] xMax]}]]
      if {$gap > 12.0 || $gap <= 0} {
        fail "channel between columns $west and $east in row $row is $gap um"
      }
    }
  }
  foreach column {0 1 2 3} {
    set spine [um [expr {[[dict get $boxes $column,0] yMin] - [[dict get $boxes $column,1] yMax]}]]
    if {$spine > 12.0 || $spine <= 0} {
      fail "spine at column $column is $spine um"
    }
  }
  set hub_x0 [[dict get $boxes 1,0] xMax]
  set hub_x1 [[dict get $boxes 2,0] xMin]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "die %.3f x %.3f um, ratio %.3f, hub %.3f um" [um [$die dx]] [um [$die dy]] $ratio [um [expr {$hub_x1 - $hub_x0}]]]
  if {abs($ratio - 2.0) > 0.1} {
    fail [format "die ratio %.3f is not about 2:1" $ratio]
  }

  # Keep-out: centred on the die's north edge, inside the hub a macro halo
  # clear of both slices, free of cells, and blocked on every layer from M1
  # to M7
  set keep_x0 [expr {([$die xMin] + [$die xMax]) / 2 - round($keepout_size * $dbu / 2)}]
  set keep_x1 [expr {$keep_x0 + round($keepout_size * $dbu)}]
  set keep_y1 [$die yMax]
  set keep_y0 [expr {$keep_y1 - round($keepout_size * $dbu)}]
  puts [format "keep-out %.3f to %.3f um, die middle %.3f um, hub %.3f to %.3f um" \
        [um $keep_x0] [um $keep_x1] [um [expr {([$die xMin] + [$die xMax]) / 2.0}]] [um $hub_x0] [um $hub_x1]]
  set halo [expr {round($macro_halo * $dbu)}]
  if {$keep_x0 < $hub_x0 + $halo || $keep_x1 > $hub_x1 - $halo} {
    fail [format "the keep-out centred on the die, %.3f to %.3f um, is not a %.1f um halo inside the hub, %.3f to %.3f um" \
          [um $keep_x0] [um $keep_x1] $macro_halo [um $hub_x0] [um $hub_x1]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box xMax] >= $keep_x1 && [$box yMin] <= $keep_y0 && [$box yMax] >= $keep_y1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      fail "the keep-out is not blocked on $layer"
    }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box xMax] >= $keep_x1 && [$box yMin] <= $keep_y0 && [$box yMax] >= $keep_y1} {
      set placement_blocked 1
    }
  }
  if {!$placement_blocked} {
    fail "the keep-out has no placement blockage"
  }
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is followed from its scan_in port along SI pins to its scan_out
# port, through buffers, and through the slices at the top
proc chain_steps {net index} {
  set steps {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend steps [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {$master eq "cbt_slice" && $pin eq "scan_in\[$index\]"} {
        lappend steps [list slice $inst]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $steps
}

set on_chain {}
set chain_count [expr {$level eq "cbt_slice" ? $slice_chains : $top_clk_chains + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set last ""
  set end_kind ""
  set slices {}
  while {1} {
    set steps [chain_steps $net $index]
    if {[llength $steps] != 1} {
      fail "chain $index has [llength $steps] successors after [expr {$last eq "" ? "its scan_in" : $last}]"
      break
    }
    lassign [lindex $steps 0] kind object
    if {$kind eq "end"} {
      break
    } elseif {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        fail "chain $index meets [$object getName] twice"
        break
      }
      dict set on_chain [$object getName] $index
      incr flops
      set last [$object getName]
      set end_kind flop
      set net [[$object findITerm QN] getNet]
    } else {
      lappend slices [$object getName]
      set end_kind slice
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $index breaks after $last"
      break
    }
  }
  if {$level eq "biggar_cbt" && $index < $top_clk_chains} {
    set expected {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_7 u_slice_6 u_slice_5 u_slice_4}
    if {$slices ne $expected} {
      fail "chain $index passes the slices [join $slices {, }], not [join $expected {, }]"
    }
  }
  if {$end_kind eq "flop" && [regexp $sync_first_stage $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  puts "chain $index: $flops flops[expr {[llength $slices] ? " and [llength $slices] slices" : ""}], ends on [expr {$end_kind eq "slice" ? [lindex $slices end] : $last}]"
}
# The routed scan_en net reaches the clock gates through the buffer tree
# that global routing builds
proc on_scan_enable {net} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  while {$net ne "NULL" && $net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    fail "flop [$inst getName] has no scan"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
  if {[string match ICG* $master]} {
    if {![on_scan_enable [[$inst findITerm SE] getNet]]} {
      fail "clock gate [$inst getName] has SE off scan_en"
    }
  }
}
puts "scan flops $scan_flops, on chains [dict size $on_chain]"

# ============================================================================
# Verdict
# ============================================================================
# The routed check sources this file and gives the verdict itself
if {[info exists floorplan_verdict_deferred]} {
  return
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures in $level"
}
puts "check_floorplan: $level passed"
