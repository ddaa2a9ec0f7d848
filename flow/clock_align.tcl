# ----------------------------------------------------------------------------
# clock_align.tcl - top registers aligned with the slices' registers
# ----------------------------------------------------------------------------

# The tree builder balances the top's free registers against the slices'
# insertion delay with a line of delay buffers, but leaves most clock gates on
# the slices' branches, about 900 ps earlier. Buffers are first taken out of
# the line until the free registers meet the slices' registers on average, at
# the slow corner. Each early clock gate, and each register left on the
# slices' branches, is then moved to the net of the line or of the free
# registers' tree that arrives early by the depth of the gate's own branch.

# Slice registers: pin arrival plus the middle of the view's tree paths
set file [open $::env(SLICE_VIEWS)/cbt_slice_slow.lib r]
set text [read $file]
close $file
set tree_paths {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "cbt_slice_slow.lib has no ${kind}_clock_tree_path on clk"
  }
  lappend tree_paths $value
}
set slice_inside [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers below a net, through buffers only, and the nets passed
proc tree_below {net} {
  set registers {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $nets]
}

# Port at the root of a clock pin's tree, through buffers and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set total 0.0
set slices [get_cells -filter "ref_name == cbt_slice" *]
foreach inst $slices {
  set total [expr {$total + [rise_arrival [get_full_name $inst]/clk] + $slice_inside}]
}
set target [expr {$total / [llength $slices]}]

set root [$block findInst clkbuf_regs_0_clk]
if {$root eq "NULL"} {
  error "root buffer clkbuf_regs_0_clk of the free registers' tree not found"
}
lassign [tree_below [[$root findITerm Y] getNet]] free_registers free_nets
if {![llength $free_registers]} {
  error "no register below clkbuf_regs_0_clk"
}
set free_before [mean_arrival $free_registers]

# ============================================================================
# Delay line
# ============================================================================
# The line is the string of single-load delay buffers ahead of the root
set line {}
set net [[$root findITerm A] getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match delaybuf* [$driver getName]]} {
    break
  }
  lappend line $driver
  set net [[$driver findITerm A] getNet]
}

set taken 0
if {[llength $line] > 1} {
  set step [expr {([rise_arrival [$root getName]/A] - [rise_arrival [[lindex $line end] getName]/A]) / [llength $line]}]
  set count [expr {min([llength $line] - 1, max(0, int(round(($free_before - $target) / $step))))}]
  foreach driver [lrange $line 0 [expr {$count - 1}]] {
    set input  [[$driver findITerm A] getNet]
    set output [[$driver findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
    incr taken
  }
  set line [lrange $line $count end]
}
estimate_parasitics -placement
set free_after [mean_arrival $free_registers]

# ============================================================================
# Early clock gates and registers
# ============================================================================
# Candidate nets: the line and the free registers' tree, with arrival and
# driver
set candidates {}
foreach net $free_nets {
  set driver [driver_of $net]
  dict set candidates [$net getName] [list $driver [rise_arrival [$driver getName]/Y]]
}
foreach driver $line {
  set net [[$driver findITerm Y] getNet]
  dict set candidates [$net getName] [list $driver [rise_arrival [$driver getName]/Y]]
}

# Each early sink with the arrival that it needs: a clock gate whose
# registers come over 100 ps before the target, the target less the depth of
# its own branch, and a register, the target. A late gate stays, because a
# move across the die adds more wire than it saves.
set early {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL" || [clock_port_of $clock_pin] ne "clk"} {
    continue
  }
  set arrival [rise_arrival [$inst getName]/CLK]
  set below [lindex [tree_below [[$inst findITerm GCLK] getNet]] 0]
  if {![llength $below]} {
    continue
  }
  set depth [expr {[mean_arrival $below] - $arrival}]
  if {$arrival + $depth < $target - 100.0} {
    lappend early $clock_pin [expr {$target - $depth}]
  }
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin arrival_max_rise] > $target - 100.0} {
    continue
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]] && [clock_port_of $iterm] eq "clk"} {
    lappend early $iterm $target
  }
}

# Each goes to the nearest candidate within 40 ps of its need, or else to
# the candidate nearest in arrival
set moved 0
foreach {clock_pin need} $early {
  lassign [[$clock_pin getInst] getLocation] x y
  set best ""
  dict for {name entry} $candidates {
    lassign $entry driver arrival
    lassign [$driver getLocation] driver_x driver_y
    set error [expr {abs($arrival - $need)}]
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set cost [expr {$error <= 40.0 ? $distance : 1e12 + $error}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  incr moved
}

# Buffers that drive nothing after the moves
set idle 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr idle
      set found 1
    }
  }
}

estimate_parasitics -placement
puts [format "Clock alignment: slices' registers at %.1f ps; free registers %.1f ps, %.1f after taking %d line buffers; %d sinks moved, %d idle buffers removed" \
      $target $free_before $free_after $taken $moved $idle]
