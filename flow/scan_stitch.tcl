# ----------------------------------------------------------------------------
# scan_stitch.tcl - scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set band    [expr {round($scan_band * $dbu)}]
set buffer  [$db findMaster BUFx2_ASAP7_75t_R]

# Clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# Net on an output pin, made if the pin has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a net through a buffer of its own
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set others 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] \
        && [llength [$port_net getITerms]] == 1} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $net
      return
    }
    incr others
  }
  # Tie or shared net: the port gets a new net and buffer
  $port disconnect
  set new_net [odb::dbNet_create $block "${port_name}_scan"]
  $port connect $new_net
  set inst [odb::dbInst_create $block $::buffer "${port_name}_scan_buffer"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  lassign [$port getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Flops by clock
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend flops $root $inst
}

# Serpentine order over columns of scan_band, up and down in turn
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $::band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain never ends on the first stage of a synchronizer
proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [regexp $::sync_first_stage [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }
  return $chain
}

# Clock gate that drives a flop, or "" for an ungated flop
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Flops group by group: the registers of each clock gate, and the ungated
# registers in location clusters of scan_group_size. The groups follow the
# serpentine of their centres, and each is walked in the direction of its
# column. A chain then crosses between branches of the clock tree only from
# one group to the next, and never back and forth between neighbours of
# different gates, whose clock can differ by more than the hold margin.
proc grouped_order {insts} {
  set groups {}
  set ungated {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set gate [clock_gate $inst]
    if {$gate eq ""} {
      lappend ungated [list $x $y $inst]
    } else {
      dict lappend groups $gate [list $x $y $inst]
    }
  }
  if {[llength $ungated]} {
    set index 0
    foreach cluster [clusters $ungated [expr {int(ceil([llength $ungated] / double($::scan_group_size)))}]] {
      dict set groups "ungated $index" $cluster
      incr index
    }
  }
  puts [format "Scan order: %d flops in %d groups, %d of them ungated" [llength $insts] [dict size $groups] [llength $ungated]]

  set keyed {}
  dict for {name items} $groups {
    lassign [centre $items] x y
    set column [expr {$x / $::band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $items]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry column key items
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 $items] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# Chains of one clock, split into equal runs of an ordered list
proc split_chains {ordered count} {
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chains [fix_end [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
  }
  return $chains
}

# Flops in bands along one axis of a region, each band reversed from the
# last. With an even count of bands the run ends where it began. Each item
# is {x y inst}.
proc banded {items axis bands low high} {
  set keyed {}
  set step [expr {max(1, ($high - $low) / $bands)}]
  foreach item $items {
    lassign $item x y inst
    if {$axis eq "y"} {
      set band [expr {min($bands - 1, max(0, ($x - $low) / $step))}]
      set along $y
    } else {
      set band [expr {min($bands - 1, max(0, ($y - $low) / $step))}]
      set along $x
    }
    lappend keyed [list $band [expr {$band % 2 ? -$along : $along}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Global placement still leaves some cells over the slices. Such a cell is
# counted at the nearest slice edge, where legalization will put it.
proc free_location {inst boxes} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 1}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 1}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 1}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      break
    }
  }
  return [list $x $y]
}

# The top's clk flops in one path along its open areas, from the scan ports
# on the south edge back to the first slice's scan pins at the spine. A hop
# between two flops then never crosses a slice east to west, where the top
# has no horizontal layer.
proc channel_path {insts} {
  set block [ord::get_db_block]
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slice_boxes [$inst getBBox]
    }
  }
  set west  [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
  set south [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
  set first [[$block findInst u_slice_0] getBBox]
  set hub_x0 [[[$block findInst u_slice_1] getBBox] xMax]
  set hub_x1 [[[$block findInst u_slice_2] getBBox] xMin]
  set spine_y [expr {([$first yMin] + [[[$block findInst u_slice_4] getBBox] yMax]) / 2}]
  lassign [[$block findBTerm "scan_in\[0\]"] getFirstPinLocation] found port_x port_y

  set groups {south_west {} west {} south_east {} hub {} east_low {} east_high {} centre {}}
  foreach inst $insts {
    lassign [free_location $inst $slice_boxes] x y
    set item [list $x $y $inst]
    if {$x < $west} {
      dict lappend groups west $item
    } elseif {$x >= $hub_x0 && $x < $hub_x1} {
      dict lappend groups hub $item
    } elseif {$y < $south} {
      dict lappend groups [expr {$x < $port_x ? "south_west" : "south_east"}] $item
    } elseif {$x >= $hub_x1} {
      dict lappend groups [expr {$y < $spine_y ? "east_low" : "east_high"}] $item
    } else {
      dict lappend groups centre $item
    }
  }

  # South channel west to the strip, the strip up and back, the south
  # channel east to the hub, the hub up and back, the east half out along
  # its south side and back along its north side, then the spine west
  set core [$block getCoreArea]
  set path [lreverse [banded [dict get $groups south_west] x 1 0 1]]
  lappend path {*}[banded [dict get $groups west] y 4 [$core xMin] $west]
  lappend path {*}[banded [dict get $groups south_east] x 1 0 1]
  lappend path {*}[banded [dict get $groups hub] y 6 $hub_x0 $hub_x1]
  lappend path {*}[banded [dict get $groups east_low] x 1 0 1]
  lappend path {*}[lreverse [banded [dict get $groups east_high] x 1 0 1]]
  lappend path {*}[lreverse [banded [dict get $groups centre] x 1 0 1]]
  return $path
}

# Chains of one path, each taking every count-th flop, so that every chain
# runs the whole path and ends near the same place
proc interleaved_chains {ordered count} {
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set chain {}
    for {set position $index} {$position < [llength $ordered]} {incr position $count} {
      lappend chain [lindex $ordered $position]
    }
    lappend chains [fix_end $chain]
  }
  return $chains
}

# Connect SI along a chain from a start net, and return the net of its end
proc stitch {chain start_net} {
  set net $start_net
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [output_net [$inst findITerm QN]]
  }
  return $net
}

# Whether an output pin reaches an input pin through buffers alone
proc reaches {from to} {
  set net [$from getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {$iterm eq $to} {
        return 1
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# ============================================================================
# Stitching
# ============================================================================
set report [open $build_dir/reports/5_scan_chains.rpt w]
if {$level eq "cbt_slice"} {
  set chains [split_chains [grouped_order [dict get $flops clk]] $slice_chains]
  for {set index 0} {$index < $slice_chains} {incr index} {
    set chain [lindex $chains $index]
    set end [stitch $chain [port_net "scan_in\[$index\]"]]
    drive_port "scan_out\[$index\]" $end
    puts $report [format "chain %d  clk   %5d flops  scan_in\[%d\] -> scan_out\[%d\]  last %s" \
                  $index [llength $chain] $index $index [[lindex $chain end] getName]]
  }
} else {
  # Chains 0 to 3 run through the top's clk flops and then the slices, in
  # the order that the RTL joins them, and end on the chain's first flop,
  # which lies in the south channel a little west of the scan ports (130 um
  # in run top-place-24). The last slice
  # drove scan_out itself before, from the spine across the south row, and
  # missed the functional port budget by 142.5 ps on the route of run
  # top-drt-11.
  set slice_order {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_7 u_slice_6 u_slice_5 u_slice_4}
  set chains [interleaved_chains [channel_path [dict get $flops clk]] $top_clk_chains]
  set first [$block findInst [lindex $slice_order 0]]
  set last  [$block findInst [lindex $slice_order end]]
  for {set index 0} {$index < $top_clk_chains} {incr index} {
    set chain [lindex $chains $index]
    set tail  [lindex $chain 0]
    if {[regexp $::sync_first_stage [$tail getName]]} {
      error "chain $index would end on the synchronizer stage [$tail getName]"
    }
    set chain [lrange $chain 1 end]
    set slice_in [$first findITerm "scan_in\[$index\]"]
    $slice_in disconnect
    set end [stitch $chain [port_net "scan_in\[$index\]"]]
    $slice_in connect $end
    set slice_out [output_net [$last findITerm "scan_out\[$index\]"]]
    set port_net [port_net "scan_out\[$index\]"]
    if {$slice_out eq $port_net} {
      set slice_out [odb::dbNet_create $block "scan_slice_out_$index"]
      [$last findITerm "scan_out\[$index\]"] disconnect
      [$last findITerm "scan_out\[$index\]"] connect $slice_out
    }
    drive_port "scan_out\[$index\]" [stitch [list $tail] $slice_out]
    puts $report [format "chain %d  clk   %5d top flops, then %s, then %s" \
                  $index [llength $chain] [join $slice_order {, }] [$tail getName]]
  }

  # Chain 4 holds the pclk flops
  set chain [fix_end [serpentine [dict get $flops pclk]]]
  set end [stitch $chain [port_net "scan_in\[4\]"]]
  drive_port "scan_out\[4\]" $end
  puts $report [format "chain 4  pclk  %5d flops  last %s" [llength $chain] [[lindex $chain end] getName]]

  # The slices' own links, as the RTL joins them, through any repair buffers
  foreach from_name [lrange $slice_order 0 end-1] to_name [lrange $slice_order 1 end] {
    set from [$block findInst $from_name]
    set to   [$block findInst $to_name]
    for {set index 0} {$index < $top_clk_chains} {incr index} {
      if {![reaches [$from findITerm "scan_out\[$index\]"] [$to findITerm "scan_in\[$index\]"]]} {
        error "$from_name scan_out\[$index\] does not reach $to_name scan_in\[$index\]"
      }
    }
  }
}
dict for {root insts} $flops {
  puts $report "flops on $root: [llength $insts]"
}
close $report
