# ----------------------------------------------------------------------------
# vt_swap.tcl - setup, slew and hold repair by Vt swaps
# ----------------------------------------------------------------------------

# Every Vt flavour of a cell has the same outline and pins, so a cell can
# change flavour on a routed database without a wire being touched. Only
# gates and buffers change. Flip-flops, clock gates, the clock network and
# don't-touch cells keep their flavour.

# Flavour suffixes, slowest first
set ::vt_order {R L SL}

proc vt_swappable {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Master one flavour slower, or NULL
proc vt_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $::vt_order $flavour] - 1}]
  if {$index < 0} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $::vt_order $index]]
}

# SLVT master, or NULL for a cell that is SLVT already
proc vt_fastest {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

# In a session that has repaired with new cells, the swaps of run
# slice-eco-7 read -1,268.2 ps where a fresh session on the same database and
# SPEF read -109.4 ps, so each round there reads the SPEF again. A session
# without repair read the same slack after its swaps as after a new read of
# the SPEF, and passes no file.
proc vt_read_spef {spef_file} {
  if {$spef_file eq ""} {
    return
  }
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
}

proc vt_worst {corner min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

# Cells that drive a pin on one of the paths
proc path_cells {paths} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] [$block findInst [get_full_name $cell]]
      }
    }
  }
  return $cells
}

proc slvt_share {} {
  set block [ord::get_db_block]
  set slvt [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_SL]]
  return [expr {100.0 * $slvt / [llength [$block getInsts]]}]
}

# ============================================================================
# Setup
# ============================================================================
# Cells on the violating paths at the slow corner move to SLVT, round by
# round, as long as their output keeps the hold margin at every corner and
# the SLVT share stays under the cap
proc swap_setup_paths {rounds hold_margin slvt_cap_pct spef_file} {
  set cells_total [llength [[ord::get_db_block] getInsts]]
  set slvt [expr {round([slvt_share] * $cells_total / 100.0)}]
  set swapped_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set swapped 0
    dict for {name inst} [path_cells $paths] {
      if {100.0 * ($slvt + 1) / $cells_total > $slvt_cap_pct} {
        break
      }
      if {![vt_swappable $inst]} {
        continue
      }
      set target [vt_fastest [$inst getMaster]]
      set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
      if {$target eq "NULL" || $output eq "" || [get_property [lindex $output 0] slack_min] < $hold_margin} {
        continue
      }
      $inst swapMaster $target
      incr swapped
      incr slvt
    }
    vt_read_spef $spef_file
    puts [format "Vt setup round %d: %d paths, %d cells to SLVT, worst setup %.1f ps, worst hold %.1f ps" \
      $round [llength $paths] $swapped [vt_worst slow max] [vt_worst fast min]]
    incr swapped_total $swapped
    if {!$swapped} {
      break
    }
  }
  puts [format "Vt setup: %d cells to SLVT, %.1f%% of the cells now SLVT" $swapped_total [slvt_share]]
  return $swapped_total
}

# ============================================================================
# Slew
# ============================================================================
# Drivers of the nets over their slew limit at the slow corner move to
# SLVT, whose stronger output shortens the transition, if they keep the
# hold margin. The violators are read from the check's report, and a
# violator line that does not parse stops the stage.
proc swap_slew_drivers {hold_margin slvt_cap_pct spef_file report_file} {
  set block [ord::get_db_block]
  report_check_types -max_slew -violators -corner slow > $report_file
  set file [open $report_file r]
  set lines [split [read $file] \n]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      error "slew report line not parsed: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set cell [get_full_name [get_cells -of_objects $driver]]
      dict set drivers $cell $driver
    }
  }
  set cells_total [llength [$block getInsts]]
  set swapped 0
  dict for {name driver} $drivers {
    if {[slvt_share] + 100.0 / $cells_total > $slvt_cap_pct} {
      break
    }
    set inst [$block findInst $name]
    if {![vt_swappable $inst] || [get_property $driver slack_min] < $hold_margin} {
      continue
    }
    set target [vt_fastest [$inst getMaster]]
    if {$target eq "NULL"} {
      continue
    }
    $inst swapMaster $target
    incr swapped
  }
  vt_read_spef $spef_file
  puts [format "Vt slew: %d drivers of %d, %d cells swapped, %d pins over the slew limit" \
    [dict size $drivers] [llength [lsearch -all $lines *VIOLATED*]] $swapped [sta::max_slew_violation_count]]
  return $swapped
}

# ============================================================================
# Hold
# ============================================================================
# Cells on the violating hold paths at the fast corner move one flavour
# down, round by round, as long as their output keeps setup_margin of setup
# slack. The path's own flip-flops and clock cells are left.
proc swap_hold_paths {rounds setup_margin spef_file} {
  set swapped_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -corner fast -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set swapped 0
    dict for {name inst} [path_cells $paths] {
      if {![vt_swappable $inst]} {
        continue
      }
      set target [vt_slower [$inst getMaster]]
      set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
      if {$target eq "NULL" || $output eq "" || [get_property [lindex $output 0] slack_max] < $setup_margin} {
        continue
      }
      $inst swapMaster $target
      incr swapped
    }
    vt_read_spef $spef_file
    puts [format "Vt hold round %d: %d paths, %d cells one flavour down, worst hold %.1f ps, worst setup %.1f ps" \
      $round [llength $paths] $swapped [vt_worst fast min] [vt_worst slow max]]
    incr swapped_total $swapped
    if {!$swapped} {
      break
    }
  }
  puts "Vt hold: $swapped_total cells one flavour down"
  return $swapped_total
}
