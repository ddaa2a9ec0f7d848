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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_buffer_$stack_index]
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

  # The candidate nearest to the lead. The lead grows towards the root, so
  # the search stops at the first net that reaches it.
  set input [$buffer findITerm A]
  set best ""
  foreach net $candidates {
    $input connect $net
    estimate_parasitics -placement
    set arrival 0.0
    foreach inst $insts {
      set pin_arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
      set arrival [expr {max($arrival, $pin_arrival)}]
    }
    set lead [expr {$leaf_arrival - $arrival}]
    set error [expr {abs($lead - $sram_clock_lead)}]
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
  $input connect $best
  puts [format "SRAM stack %d: buffer on %s, %.1f ps ahead of the leaf" $stack_index [$best getName] $best_lead]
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
