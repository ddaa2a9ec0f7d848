# ----------------------------------------------------------------------------
# port_clock.tcl - port register clock arrival near the mean
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at a clock's registers, and
# each port register must see the clock within a share of the period of that
# mean at every corner. An early group of port registers on one leaf net gets
# a pad buffer of its own, fed from the leaf, as many as it needs. A late
# port register moves to a nearby leaf net that is not gated and whose
# registers see the clock nearer the mean. Both edits leave the gating of
# every register as it was.

# Ports without a signal net, or named in skip
proc port_skipped {bterm skip} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    return 1
  }
  foreach pattern $skip {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# Flops whose names match any of the patterns
proc flops_named {patterns} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        lappend flops $inst
        break
      }
    }
  }
  if {![llength $flops]} {
    error "no flops named $patterns"
  }
  return $flops
}

# Port registers: the flops whose D comes from an input port, or which drive
# an output port, through buffers and inverters only. Returns a dict of port
# name to its registers. A port that reaches other logic first has none.
proc port_registers {skip} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[port_skipped $bterm $skip]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set registers {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == $forward} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
              lappend registers $inst
            }
            continue
          }
          if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other isOutputSignal] == $forward && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
    if {[llength $registers]} {
      dict set found $name [lsort -unique $registers]
    }
  }
  return $found
}

# Registers that drive a slice pin through buffers and inverters
proc pin_registers {pin} {
  set registers {}
  set nets [list [$pin getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm A] getNet]
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Clock pins of the registers whose timing starts or ends at a port with a
# budget, among the given register clock pins. The search runs through
# combinational cells in the database and stops at registers and macros.
proc port_register_clock_pins {skip registers} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[port_skipped $bterm $skip]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] == $forward} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set clock_name [string map {\\ {}} [$inst getName]]/CLK
          if {[$master findMTerm CLK] ne "NULL"} {
            if {[dict exists $registers $clock_name]} {
              dict set found $clock_name [dict get $registers $clock_name]
            }
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other isOutputSignal] == $forward && [$other_net getSigType] eq "SIGNAL"} {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

# Slow and fast arrival of one register clock pin, after the edits so far
proc clock_pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  set times {}
  dict for {corner time} [dict get $found $clock] {
    dict set times $corner [sta::time_sta_ui $time]
  }
  return $times
}

# A clock net is gated when a clock gate lies between it and the clock port
proc clock_net_gated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc refresh_clock_nets {names} {
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Offsets of a set of register pins from the mean, at the worse corner
proc group_offset {pins clock means} {
  set worst 0.0
  dict for {corner mean} $means {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [dict get [clock_pin_arrival $pin $clock] $corner]}]
    }
    set offset [expr {$total / [llength $pins] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Earliest and latest port register from the mean at any corner, and the
# number beyond the limit
proc port_clock_spread {clock registers means limit} {
  global port_clock_skip
  set over 0
  set early_most 0.0
  set late_most 0.0
  dict for {pin_name pin} [port_register_clock_pins $port_clock_skip $registers] {
    set beyond 0
    dict for {corner time} [clock_pin_arrival $pin $clock] {
      set offset [expr {$time - [dict get $means $corner]}]
      set early_most [expr {min($early_most, $offset)}]
      set late_most [expr {max($late_most, $offset)}]
      if {abs($offset) > $limit} {
        set beyond 1
      }
    }
    incr over $beyond
  }
  return [list $early_most $late_most $over]
}

# Port registers beyond the target at the worse corner: the early ones by
# leaf net, the late ones with their offset
proc classify_port_registers {clock registers means target} {
  global port_clock_skip
  set early {}
  set late {}
  set total 0
  dict for {pin_name pin} [port_register_clock_pins $port_clock_skip $registers] {
    set times [clock_pin_arrival $pin $clock]
    if {![llength $times]} {
      continue
    }
    incr total
    set offset 0.0
    dict for {corner time} $times {
      set here [expr {$time - [dict get $means $corner]}]
      if {abs($here) > abs($offset)} {
        set offset $here
      }
    }
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$offset < -$target} {
      dict lappend early [[$iterm getNet] getName] $pin
    } elseif {$offset > $target} {
      lappend late [list $pin $offset]
    }
  }
  return [list $total $early $late]
}

proc align_port_clocks {clock period} {
  global port_clock_share port_clock_target port_clock_pad port_clock_pads port_clock_reach
  global port_clock_skip port_clock_moves
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit  [expr {$port_clock_share * $period}]
  set target [expr {$port_clock_target * $limit}]

  lassign [::clock_arrival::measure $clock] name all_pins mean_times
  set means {}
  dict for {corner time} $mean_times {
    dict set means $corner [sta::time_sta_ui $time]
  }

  # Port registers of this clock, early ones by leaf net
  set registers {}
  dict for {pin corners} $all_pins {
    dict set registers [get_full_name $pin] $pin
  }
  lassign [port_clock_spread $clock $registers $means $limit] early_most late_most over
  puts [format "Port clock %s: before, port registers %+.1f to %+.1f ps from the mean, %d beyond %.1f ps" \
        $clock $early_most $late_most $over $limit]
  lassign [classify_port_registers $clock $registers $means $target] total early late
  puts [format "Port clock %s: %d port registers, %d leaf nets early, %d registers late, beyond %.1f ps" \
        $clock $total [dict size $early] [llength $late] $target]

  # Pads for the early groups
  set pad_master [lindex [get_lib_cells */$port_clock_pad] 0]
  set pads 0
  dict for {net_name pins} $early {
    set load_pins [lmap pin $pins {get_full_name $pin}]
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / double([llength $pins] * $dbu)}]
    set y [expr {$y / double([llength $pins] * $dbu)}]
    set offset [group_offset $pins $clock $means]
    set source $net_name
    set count 0
    while {$offset < -$target && $count < $port_clock_pads} {
      set pad_name port_clock_pad_${pads}
      insert_buffer -buffer_cell $pad_master -net [get_nets $source] -load_pins [get_pins $load_pins] \
        -location [list $x $y] -buffer_name $pad_name -net_name ${pad_name}_net
      # insert_buffer may number the names it is given, so the new net is
      # read from a load
      set output [[[sta::sta_to_db_inst [[lindex $pins 0] instance]] findITerm CLK] getNet]
      $output setSigType CLOCK
      refresh_clock_nets [list $source [$output getName]]
      set source [$output getName]
      set offset [group_offset $pins $clock $means]
      incr pads
      incr count
    }
    puts [format "Port clock %s: %d registers on %s, %d pads, now %+.1f ps" $clock [llength $pins] \
          $net_name $count $offset]
  }

  # Moves for the late registers, to the ungated leaf net nearest the mean.
  # A second round takes the registers that later moves onto their new net
  # made late again.
  set moves 0
  set added {}
  for {set round 0} {$round < 2} {incr round} {
    if {$round > 0} {
      lassign [classify_port_registers $clock $registers $means $target] total early late
    }
    set leaf_nets {}
    dict for {pin corners} $all_pins {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend leaf_nets [[$iterm getNet] getName] $pin
      }
    }
    foreach entry $late {
      lassign $entry pin offset
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm CLK]
      set old_net [$iterm getNet]
      if {[clock_net_gated $old_net]} {
        puts "Port clock $clock: [get_full_name $pin] is late by [format %.1f $offset] ps behind a clock gate, left"
        continue
      }
      lassign [$inst getLocation] x y
      set best ""
      set best_offset $offset
      dict for {net_name pins} $leaf_nets {
        set net [$block findNet $net_name]
        if {$net eq $old_net || [clock_net_gated $net]} {
          continue
        }
        if {[dict exists $added $net_name] && [dict get $added $net_name] >= $port_clock_moves} {
          continue
        }
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          continue
        }
        lassign [$driver getLocation] driver_x driver_y
        if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $port_clock_reach} {
          continue
        }
        set predicted [group_offset [lrange $pins 0 3] $clock $means]
        if {abs($predicted) < abs($best_offset)} {
          set best $net
          set best_offset $predicted
        }
      }
      if {$best eq ""} {
        puts "Port clock $clock: [get_full_name $pin] is late by [format %.1f $offset] ps, no leaf net fits"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict incr added [$best getName]
      refresh_clock_nets [list [$old_net getName] [$best getName]]
      set now [group_offset [list $pin] $clock $means]
      if {abs($now) >= abs($offset)} {
        $iterm disconnect
        $iterm connect $old_net
        dict incr added [$best getName] -1
        refresh_clock_nets [list [$old_net getName] [$best getName]]
        puts [format "Port clock %s: %s would be %+.1f ps on %s, put back" $clock [get_full_name $pin] $now \
              [$best getName]]
        continue
      }
      puts [format "Port clock %s: %s from %+.1f to %+.1f ps on %s" $clock [get_full_name $pin] $offset $now \
            [$best getName]]
      incr moves
    }
  }
  puts "Port clock $clock: $pads pads, $moves moves"

  lassign [port_clock_spread $clock $registers $means $limit] early_most late_most over
  puts [format "Port clock %s: after, port registers %+.1f to %+.1f ps from the mean, %d beyond %.1f ps" \
        $clock $early_most $late_most $over $limit]
}
