# ----------------------------------------------------------------------------
# cts.tcl - clock tree and repair in both corners
# ----------------------------------------------------------------------------

set ::flow_corners {WC BC}
source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the flops, which costs hold buffers on every SRAM path. Their clock
# pins are taken off the net here and hung on the nearest leaf net of the
# register tree once it is built.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set sram_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set clock_pin [$inst findITerm $sram_clock_pin]
  set net [$clock_pin getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[dict exists $register_pins $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend flops $iterm
    }
  }
  dict set sram_sinks [$inst getName] [list [$net getName] $flops]
}
dict for {name entry} $sram_sinks {
  [[$block findInst $name] findITerm $sram_clock_pin] disconnect
}

# ============================================================================
# Slice clock pins
# ============================================================================
# The slices get a trunk of their own in clock_top.tcl, so the tree builder
# sees the top's registers and clock gates alone
if {$level eq "biggar_cbt"} {
  foreach inst [get_cells -filter "ref_name == cbt_slice" *] {
    [[$block findInst [get_full_name $inst]] findITerm clk] disconnect
  }
}

# ============================================================================
# Tree
# ============================================================================
# No non-default rules on the tree: on a layout with overflow, global routing
# drops them one clock net at a time and starts its rounds again, and did not
# finish in over an hour at the top. At the top the builder buffers its own
# long wires every 100 um, which took the top's registers from a spread of
# 332 ps to 200 ps, before the long-wire repair.
set tree_options {}
if {$level eq "biggar_cbt"} {
  set tree_options {-distance_between_buffers 100}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$tree_options

# ============================================================================
# Delay chains of the gate groups
# ============================================================================
# The builder gives each clock gate a tree of its own, as deep as the gate's
# fan-out needs: two levels below the gate for 8 to 36 registers, five for
# 1,000 and more. It then levels the groups with chains of delay buffers
# ahead of the gates and of the ungated registers' top buffer, and those
# chains come out well above their planned delay (group mean latency rose by
# 0.47 ps per ps of chain delay), which left the registers of the small
# groups up to 90 ps behind those of the large ones. The cell below each
# chain (a gate, a tree buffer or the top buffer) is moved up its chain to
# the net that brings the mean latency of its registers nearest to that of
# the registers with no delay buffer above them, and the delay buffers left
# without loads are removed.
set_propagated_clock [all_clocks]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc is_delay_buffer {inst} {
  return [expr {[is_clock_buffer $inst] && [string match *delaybuf_* [$inst getName]]}]
}

proc clock_input {cell} {
  return [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Mean register latency below the last cell of every delay chain, and under
# the key "" for the registers with no delay buffer above them
proc chain_latencies {} {
  set load_of_net {}
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set load [$iterm getInst]
    set walked {}
    while {1} {
      if {[dict exists $load_of_net $net]} {
        set load [dict get $load_of_net $net]
        break
      }
      lappend walked $net
      set driver [clock_driver $net]
      if {[is_delay_buffer $driver]} {
        break
      }
      if {$driver eq "" || (![is_clock_buffer $driver] && ![string match ICG* [[$driver getMaster] getName]])} {
        set load ""
        break
      }
      set load $driver
      set net [[clock_input $driver] getNet]
    }
    foreach net $walked {
      dict set load_of_net $net $load
    }
    if {![dict exists $sums $load]} {
      dict set sums $load {0.0 0}
    }
    lassign [dict get $sums $load] total count
    dict set sums $load [list [expr {$total + [get_property $pin arrival_max_rise]}] [incr count]]
  }
  set means {}
  dict for {load entry} $sums {
    lassign $entry total count
    dict set means $load [list [expr {$total / $count}] $count]
  }
  return $means
}

foreach pass {1 2} {
  estimate_parasitics -placement
  set means [chain_latencies]
  if {![dict exists $means ""]} {
    break
  }
  set target [lindex [dict get $means ""] 0]
  dict unset means ""

  # Net up the chain nearest to the excess of each late group
  set moved 0
  dict for {cell entry} $means {
    if {![is_clock_buffer $cell] && ![string match ICG* [[$cell getMaster] getName]]} {
      continue
    }
    set input [clock_input $cell]
    set excess [expr {[lindex $entry 0] - $target}]
    set arrival [pin_arrival $input]
    set best ""
    set best_error [expr {abs($excess)}]
    set driver [clock_driver [$input getNet]]
    while {$excess > 0 && [is_delay_buffer $driver]} {
      set upper [$driver findITerm A]
      set gain [expr {$arrival - [pin_arrival $upper]}]
      if {abs($excess - $gain) < $best_error} {
        set best [$upper getNet]
        set best_error [expr {abs($excess - $gain)}]
      }
      if {$gain >= $excess} {
        break
      }
      set driver [clock_driver [$upper getNet]]
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }

  # Delay buffers without loads, from the end of each chain up
  set removed 0
  set idle x
  while {[llength $idle]} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match *delaybuf_* [$inst getName]]} {
        continue
      }
      set loads 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {!$loads} {
        lappend idle $inst
      }
    }
    foreach inst $idle {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts [format "Delay chains, pass %d: target %.1f ps, %d cells moved up, %d delay buffers removed" \
        $pass $target $moved $removed]
}

# ============================================================================
# SRAMs on the register tree
# ============================================================================
dict for {name entry} $sram_sinks {
  lassign $entry net_name flops
  set clock_pin [[$block findInst $name] findITerm $sram_clock_pin]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Leaf buffer nearest to the pin among those that drive the flops of the
  # SRAM's former net
  set leaf ""
  set best 0
  foreach flop_pin $flops {
    foreach iterm [[$flop_pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $driver
        set best $distance
        set leaf_net [$iterm getNet]
      }
    }
  }
  if {$leaf eq ""} {
    puts "No leaf buffer for $name, its clock pin goes back on $net_name"
    $clock_pin connect [$block findNet $net_name]
    continue
  }
  $clock_pin connect $leaf_net
  puts [format "%s: clock from %s, %.1f um away" $name [$leaf getName] [expr {$best / double($dbu)}]]
}

# ============================================================================
# SRAM clock lead
# ============================================================================
# Every SRAM input needs 50 ps of hold at every corner, which on the register
# tree took about ten hold buffers on each of the 1,040 input pins. Each SRAM
# stack gets a clock buffer of its own beside its clock pins instead. The
# buffer is fed from the branch net that brings the SRAMs' clock nearest to
# sram_clock_lead ahead of their register leaf, measured with the buffer and
# its wires in place. The read data, which leaves an SRAM 218 ps after its
# clock, gains the same time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Location of a net's driver, or of its port
proc net_source {net} {
  set driver [clock_driver $net]
  if {$driver ne ""} {
    return [$driver getLocation]
  }
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  return [list $x $y]
}

# Tap at the source, repeaters spread evenly towards the stack's buffer
proc place_chain {tap repeaters source target} {
  lassign $source x0 y0
  lassign $target x1 y1
  $tap setLocation $x0 $y0
  set count [llength $repeaters]
  set index 1
  foreach repeater $repeaters {
    set share [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    incr index
  }
}

set stacks {}
dict for {name entry} $sram_sinks {
  set inst [$block findInst $name]
  dict lappend stacks [[$inst getBBox] xMin] $inst
}
set stack_index 0
dict for {stack_x insts} $stacks {
  set leaf_arrival 0.0
  foreach inst $insts {
    set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
    set leaf_arrival [expr {max($leaf_arrival, $arrival)}]
  }
  set first_pin [[lindex $insts 0] findITerm $sram_clock_pin]

  # Branch nets from the leaf up to the root
  set candidates {}
  set net [$first_pin getNet]
  while {1} {
    lappend candidates $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  # Buffer beside the clock pins, on the side of the logic
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set box [[lindex $insts 0] getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set buffer_x [expr {($side < 0 ? [$box xMin] : [$box xMax]) + $side * 3 * $dbu}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$stack_index]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set stack_net [odb::dbNet_create $block sram_clock_$stack_index]
  $stack_net setSigType CLOCK
  [$buffer findITerm Y] connect $stack_net
  foreach inst $insts {
    set pin [$inst findITerm $sram_clock_pin]
    $pin disconnect
    $pin connect $stack_net
  }

  # The stack's wire leaves the tree through a tap buffer beside the driver
  # of the chosen net. Hung on the net itself, the wire to the north edge
  # loaded the trunk and made every register 53 ps later (slice-cts-13).
  # Repeaters split that wire every sram_clock_repeat um of its longest
  # run, from the clock port, because a single BUFx12f driving 220 to 260 um
  # took about 130 ps of wire delay and left the east stack 58 ps ahead of
  # its leaf instead of 150 ps (slice-cts-14).
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set tap [odb::dbInst_create $block $master sram_clock_tap_$stack_index]
  $tap setPlacementStatus PLACED
  lassign [net_source [lindex $candidates end]] port_x port_y
  set span [expr {(abs($buffer_x - $port_x) + abs($pin_y - $port_y)) / double($dbu)}]
  set repeaters {}
  # Nets are named apart from their buffers, as in clock_gates.tcl
  set net [odb::dbNet_create $block sram_clock_tap_net_$stack_index]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  for {set index 0} {$index < int($span / $sram_clock_repeat)} {incr index} {
    set repeater [odb::dbInst_create $block $master sram_clock_repeater_${stack_index}_$index]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_repeater_net_${stack_index}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend repeaters $repeater
  }
  [$buffer findITerm A] connect $net

  # The candidate nearest to the lead. The lead grows towards the root, so
  # the search stops at the first net that reaches it.
  set input [$tap findITerm A]
  set best ""
  foreach net $candidates {
    place_chain $tap $repeaters [net_source $net] [list $buffer_x $pin_y]
    $input connect $net
    estimate_parasitics -placement
    set arrival 0.0
    foreach inst $insts {
      set pin_arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
      set arrival [expr {max($arrival, $pin_arrival)}]
    }
    set lead [expr {$leaf_arrival - $arrival}]
    set error [expr {abs($lead - $sram_clock_lead)}]
    set driver [clock_driver $net]
    puts [format "SRAM stack %d: candidate %s from %s, %.1f ps ahead" $stack_index [$net getName] \
          [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}] $lead]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_lead $lead
    }
    $input disconnect
    if {$lead >= $sram_clock_lead} {
      break
    }
  }
  place_chain $tap $repeaters [net_source $best] [list $buffer_x $pin_y]
  $input connect $best
  puts [format "SRAM stack %d: tap on %s, %d repeaters, %.1f ps ahead of the leaf" \
        $stack_index [$best getName] [llength $repeaters] $best_lead]
  incr stack_index
}

if {$level eq "biggar_cbt"} {
  source $::env(PROJECT)/flow/clock_top.tcl
}

# ============================================================================
# Repair with the built tree
# ============================================================================
# The SDC is read again so that its port delays count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/7_cts.clock.rpt
report_clock_latency >> $build_dir/reports/7_cts.clock.rpt

# Register latency and setup on the built tree before repair. The latency
# report above takes its minimum at the SRAMs, which lead on purpose, so
# the registers' own range is given here (late arrival, slow corner).
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
set latencies [lsort -real $latencies]
set report [open $build_dir/reports/7_cts.clock.rpt a]
puts $report ""
puts $report [format "%-26s %10d" registers [llength $latencies]]
puts $report [format "%-26s %10.1f" register_latency_min_ps [lindex $latencies 0]]
puts $report [format "%-26s %10.1f" register_latency_max_ps [lindex $latencies end]]
puts $report [format "%-26s %10.1f" register_latency_spread_ps [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts $report [format "%-26s %10.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-26s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-26s %10d" setup_violating_endpoints [sta::endpoint_violation_count max]]
close $report

# The wires from the SRAM read data pins to their held buffers are kept, so
# that hold repair delays the read data behind the buffer. Hold repair
# stopped on them with RSZ-3009 on the tree of run slice-cts-18, where the
# west stack led its leaf by 160 ps. The flag stays in the database for the
# later stages.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $net setDoNotTouch 1
    }
  }
}

# With CTS_SETUP_REPAIR=0 setup is left as placed and hold alone is
# repaired, because a setup round on the slice takes most of an hour while
# it misses by far.
if {[info exists ::env(CTS_SETUP_REPAIR)] && !$::env(CTS_SETUP_REPAIR)} {
  repair_timing -hold -hold_margin $hold_margin
} else {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_tns $repair_tns_pct -max_passes $repair_passes
}

detailed_placement
check_placement -verbose
global_connect

source $::env(PROJECT)/flow/report.tcl
if {$level eq "biggar_cbt"} {
  source $::env(PROJECT)/flow/clock_balance.tcl
}
write_db $build_dir/7_cts.odb
