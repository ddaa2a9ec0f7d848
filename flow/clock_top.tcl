# ----------------------------------------------------------------------------
# clock_top.tcl - slice clock trunk and top register delay
# ----------------------------------------------------------------------------

# The slice clk pins were taken off clk before the tree, so the tree holds the
# top's registers and clock gates alone. The slices get a trunk of their own
# from the clk port, and the top's tree is delayed at its root until its
# registers meet the slices' registers.

# The tree builder places some of its buffers over the slices and in the
# column channels' cut middles, from where legalization moves them up to
# 100 um. The tree is therefore legalized before anything is measured.
detailed_placement

set trunk_buffer [[ord::get_db] findMaster $clock_root_buffer]
set clock_port   [$block findBTerm clk]
set clock_net    [$clock_port getNet]

# ============================================================================
# Slice insertion delay
# ============================================================================
# A slice's registers see the clock at the pin's arrival plus the view's
# insertion delay
source $::env(PROJECT)/flow/slice_views.tcl
set slice_inside {}
foreach role {slow fast} {
  dict set slice_inside $role [slice_clock_inside $role]
}

# ============================================================================
# Helpers
# ============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Middle of the early and late rising arrival, as the port budgets take it
proc rise_arrival {name corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

# New clock buffer at a point in um, snapped to the site grid, fed from a net
proc add_clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [expr {round($::site_width * $dbu)}]
  set row   [expr {round($::row_height * $dbu)}]
  set buffer [odb::dbInst_create $block $::trunk_buffer $name]
  $buffer setLocation [expr {round($x * $dbu / $site) * $site}] [expr {round($y * $dbu / $row) * $row}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# ============================================================================
# Slice trunk
# ============================================================================
# An H-tree along the spine. Each node is a buffer at the middle of the pins
# it serves, and the pins are split in halves from west to east, then north
# from south. Wires longer than trunk_reach get repeaters at equal steps, the
# same in every branch, so that all eight pins see the same stages and wire.
set trunk_reach 100.0
set slice_pins {}
foreach inst [get_cells -filter "ref_name == cbt_slice" *] {
  set pin [[$block findInst [get_full_name $inst]] findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend slice_pins [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc pins_middle {pins} {
  set x 0.0
  set y 0.0
  foreach entry $pins {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Repeaters from a net at one point to a buffer at another, in a straight
# line or an L, horizontal first. Returns the net that reaches the far end.
proc trunk_wire {name net from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps  [expr {int(ceil($length / $::trunk_reach))}]
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set run_x [expr {abs($to_x - $from_x)}]
    if {$along <= $run_x} {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)}]
    }
    set repeater [add_clock_buffer ${name}_repeater_$step $x $y $net]
    set net [[$repeater findITerm Y] getNet]
  }
  return $net
}

proc trunk_node {name pins net from_x from_y} {
  lassign [pins_middle $pins] x y
  set net [trunk_wire $name $net $from_x $from_y $x $y]
  set node [add_clock_buffer $name $x $y $net]
  set output [[$node findITerm Y] getNet]
  if {[llength $pins] <= 2} {
    foreach entry $pins {
      [lindex $entry 0] connect $output
    }
    return
  }
  set xs [lmap entry $pins {lindex $entry 1}]
  set ys [lmap entry $pins {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half   [expr {[llength $sorted] / 2}]
  trunk_node ${name}_0 [lrange $sorted 0 [expr {$half - 1}]] $output $x $y
  trunk_node ${name}_1 [lrange $sorted $half end] $output $x $y
}

# Entry buffer beside the clk port, so that the port's own net stays short
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_entry [add_clock_buffer clock_trunk_entry $port_x $port_y $clock_net]
trunk_node clock_trunk $slice_pins [[$trunk_entry findITerm Y] getNet] $port_x $port_y

set_propagated_clock [all_clocks]

# ============================================================================
# Register tree delay
# ============================================================================
# Buffers go between the clk port and the tree's first stage until the top's
# registers come within half a stage of the slices' registers at the slow
# corner. The line is shared by every register of the tree, so it adds no
# skew among them. The target is read again at every step, because the line
# takes the tree's first wire off the port and so moves the trunk too.
proc slice_target {corner} {
  set total 0.0
  foreach entry $::slice_pins {
    set pin [lindex $entry 0]
    set total [expr {$total + [rise_arrival [[$pin getInst] getName]/clk $corner]}]
  }
  return [expr {$total / [llength $::slice_pins] + [dict get $::slice_inside $corner]}]
}

proc line_step {} {
  set block [ord::get_db_block]
  set count [llength $::line_buffers]
  if {$count} {
    set input [[[lindex $::line_buffers end] findITerm Y] getNet]
  } else {
    set input $::clock_net
  }
  set buffer [add_clock_buffer clock_delay_$count $::port_x $::port_y $input]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$input getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $buffer && [$iterm getInst] ne $::trunk_entry} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  lappend ::line_buffers $buffer
}

proc line_unstep {} {
  set buffer [lindex $::line_buffers end]
  set ::line_buffers [lrange $::line_buffers 0 end-1]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The line's buffers lose more of their delay at the fast corner than the
# slice's tree does, so the line is set on the mean of the two corners'
# offsets, which leaves the top's registers late at the slow corner and early
# at the fast one by about the same
proc line_offset {} {
  set total 0.0
  foreach corner {slow fast} {
    set total [expr {$total + [mean_clock_arrival clk $corner] - [slice_target $corner]}]
  }
  return [expr {$total / 2.0}]
}

# Two stages to learn the delay of one, then the rest at once, then one
# stage either way until the registers sit within half a stage. The first
# stage is left out of the measure, because it also takes the tree's first
# wire off the port.
proc tune_line {} {
  if {![info exists ::stage_delay]} {
    line_step
    estimate_parasitics -placement
    set first [line_offset]
    line_step
  }
  estimate_parasitics -placement
  set offset [line_offset]
  if {![info exists ::stage_delay]} {
    set ::stage_delay [expr {max($offset - $first, 5.0)}]
  }
  set count [expr {int(round(-$offset / $::stage_delay))}]
  for {set step 0} {$step < $count} {incr step} {
    line_step
  }
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set offset [line_offset]
    if {abs($offset) <= $::stage_delay / 2.0} {
      break
    } elseif {$offset < 0} {
      line_step
    } elseif {[llength $::line_buffers]} {
      line_unstep
    } else {
      break
    }
  }
  return $offset
}

set line_buffers {}
set offset [tune_line]
puts [format "Register tree delay: %d buffers of %.1f ps, top's registers %.1f ps from the slices' on the mean of the corners" \
      [llength $line_buffers] $stage_delay $offset]

# ============================================================================
# Outlying branches
# ============================================================================
# The tree builder leaves some branches late or early, among them the west
# strip's port registers at the far end of a branch that starts in the hub,
# and the branches that its long-wire repair buffered after balancing. A
# branch whose registers sit more than branch_limit from the target, and
# within branch_limit of each other, is fed from the nearest inner net of
# the tree or of the delay line, within branch_reach, that does not make it
# later than the target. Pad buffers at the branch's input then make up the
# rest, one stage at a time, as measured. A branch that does not come closer
# is put back. Leaf nets take no branch, so that no move depends on another.
set branch_limit 40.0
set branch_reach 120.0
set pad_limit    8

proc branch_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc branch_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers and clock gates below a net, from the root down, each with the
# registers and the branches below it. Returns {registers branches}.
proc collect_branches {net gated} {
  set registers {}
  set inner {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      # Dummy loads of the tree builder drive nothing
      if {[[branch_output $inst] getNet] eq "NULL"} {
        continue
      }
      dict set ::branches $inst {}
      set below_gated [expr {$gated || [string match ICG* $master]}]
      if {$below_gated} {
        dict set ::gated_branches $inst 1
      }
      lassign [collect_branches [[branch_output $inst] getNet] $below_gated] below_registers below_branches
      dict set ::branches $inst [list $below_registers $below_branches]
      set registers [concat $registers $below_registers]
      set inner [concat $inner [list $inst] $below_branches]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$inst getName]
    }
  }
  return [list $registers $inner]
}

proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

proc branch_mean {registers arrivals} {
  set total 0.0
  foreach name $registers {
    set total [expr {$total + [dict get $arrivals $name]}]
  }
  return [expr {$total / [llength $registers]}]
}

set branches {}
set gated_branches {}
collect_branches [[[lindex $line_buffers end] findITerm Y] getNet] 0

# Inner nets: the delay line's and those of buffers ahead of every clock gate
# that drive no register. A net behind a gate would gate what moves onto it.
set inner_nets {}
foreach buffer $line_buffers {
  lappend inner_nets [[$buffer findITerm Y] getNet]
}
dict for {inst entry} $branches {
  set net [[branch_output $inst] getNet]
  if {[dict exists $gated_branches $inst]} {
    continue
  }
  set leaf 0
  foreach iterm [clock_loads $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend inner_nets $net
  }
}

set arrivals [register_arrivals]
set target_slow [slice_target slow]
set moved 0
set padded 0
set undone 0
set settled {}

proc branch_offset {registers} {
  set ::arrivals [register_arrivals]
  return [expr {[branch_mean $registers $::arrivals] - $::target_slow}]
}

dict for {inst entry} $branches {
  lassign $entry registers below
  if {![llength $registers] || [dict exists $settled $inst]} {
    continue
  }

  # Behind a clock gate only the gate itself moves
  if {[dict exists $gated_branches $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set times [lmap name $registers {dict get $arrivals $name}]
  set mean [branch_mean $registers $arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set offset [expr {$mean - $target_slow}]
  if {abs($offset) <= $branch_limit || $spread > $branch_limit} {
    continue
  }

  # Source net: the branch's own when it is early, else the nearest that
  # is predicted not to be late
  set input [branch_input $inst]
  set old_net [$input getNet]
  set depth [expr {$mean - [rise_arrival [$inst getName]/[[$input getMTerm] getName] slow]}]
  lassign [$inst getLocation] x y
  set best ""
  if {$offset < 0} {
    set best $old_net
    set best_distance 0.0
  } else {
    foreach net $inner_nets {
      set driver [net_driver $net]
      if {$net eq $old_net || $driver eq "" || $driver eq $inst || $driver in $below} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $branch_reach} {
        continue
      }
      set predicted [expr {[rise_arrival [$driver getName]/Y slow] + $depth - $target_slow}]
      if {$predicted > $branch_limit / 2.0 || $predicted < -$pad_limit * $stage_delay} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts [format "Clock branch %s: %d registers at %+.1f ps, no net fits" [$inst getName] [llength $registers] $offset]
    continue
  }
  if {$best ne $old_net} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }

  # Pads at the branch's input, each fed from the one before
  set pads {}
  set new_offset [branch_offset $registers]
  while {$new_offset < -$stage_delay / 2.0 && [llength $pads] < $pad_limit} {
    set source [$input getNet]
    set pad [add_clock_buffer clock_pad_[llength $pads]_[$inst getName] [expr {$x / double($dbu)}] \
             [expr {$y / double($dbu)}] $source]
    $input disconnect
    $input connect [[$pad findITerm Y] getNet]
    lappend pads $pad
    estimate_parasitics -placement
    set new_offset [branch_offset $registers]
  }

  if {abs($new_offset) >= abs($offset)} {
    $input disconnect
    $input connect $old_net
    foreach pad $pads {
      set pad_net [[$pad findITerm Y] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    incr undone
    continue
  }
  if {$best ne $old_net} {
    incr moved
  }
  if {[llength $pads]} {
    incr padded
  }
  foreach branch $below {
    dict set settled $branch 1
  }
  puts [format "Clock branch %s: %d registers from %+.1f to %+.1f ps, from the net of %s %.1f um away, %d pads" \
        [$inst getName] [llength $registers] $offset $new_offset [[net_driver $best] getName] $best_distance \
        [llength $pads]]
}
puts "Clock branches: $moved moved, $padded padded, $undone put back"
detailed_placement

# ============================================================================
# Port register taps
# ============================================================================
# Every port register must see the clock within port_clock_share of the
# period of the mean arrival at the top's registers. The builder hangs them
# on the far ends of leaves that start in the hub, so the ungated ones are
# taken off their leaves in groups of at most port_tap_sinks neighbours, each
# on a tap buffer of its own. A tap is fed from the clock net within
# port_tap_reach that brings its group nearest to the mean without being
# late, as measured, and padded up to the mean one stage at a time. The
# pins of a gated port register stay on its gate's tree.
source $::env(PROJECT)/flow/port_clock.tcl
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name all_pins mean_times
set means {}
dict for {corner time} $mean_times {
  dict set means $corner [sta::time_sta_ui $time]
}
set registers {}
dict for {pin corners} $all_pins {
  dict set registers [get_full_name $pin] $pin
}
set period [get_property [get_clocks clk] period]
set port_limit [expr {$port_clock_share * $period}]
lassign [port_clock_spread clk $registers $means $port_limit] early_most late_most over
puts [format "Port register taps: before, port registers %+.1f to %+.1f ps from the mean, %d beyond %.1f ps" \
      $early_most $late_most $over $port_limit]

set tap_items {}
set gated_count 0
dict for {pin_name pin} [port_register_clock_pins $port_clock_skip $registers] {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  if {[clock_net_gated [$iterm getNet]]} {
    incr gated_count
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  lappend tap_items [list $x $y $pin $iterm]
}

# Source nets: ungated clock nets of the register tree driven by a buffer,
# apart from the slice trunk
set tap_sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_trunk* [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [clock_net_gated $net]} {
    continue
  }
  lappend tap_sources $net
}

puts "Port register taps: [llength $tap_items] ungated port registers, [llength $tap_sources] source nets"

proc tap_offset {pins} {
  return [group_offset $pins clk $::means]
}

# Pads only delay, so a late source ranks behind every early one
proc tap_score {offset} {
  if {$offset > $::stage_delay / 2.0} {
    return [expr {1000.0 + $offset}]
  }
  return [expr {max(0.0, -$offset - $::stage_delay / 2.0)}]
}

# Groups of neighbours along the edge, none wider than port_tap_span
set tap_groups {}
set group {}
foreach item [lsort -integer -index 1 [lsort -integer -index 0 $tap_items]] {
  if {[llength $group]} {
    lassign [lindex $group 0] first_x first_y
    set apart [expr {(abs([lindex $item 0] - $first_x) + abs([lindex $item 1] - $first_y)) / double($dbu)}]
    if {[llength $group] >= $port_tap_sinks || $apart > $port_tap_span} {
      lappend tap_groups $group
      set group {}
    }
  }
  lappend group $item
}
if {[llength $group]} {
  lappend tap_groups $group
}

set taps 0
set tap_pads 0
foreach group $tap_groups {
  set pins [lmap item $group {lindex $item 2}]
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group] * $dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group] * $dbu)}]
  set offset_before [tap_offset $pins]

  # Tap on the group's first leaf, its pins moved over
  set first_net [[lindex [lindex $group 0] 3] getNet]
  set old_nets {}
  set leaves {}
  foreach item $group {
    set leaf [[lindex $item 3] getNet]
    dict set old_nets [$leaf getName] 1
    lappend leaves $leaf
  }
  set tap [add_clock_buffer port_tap_$taps $x $y $first_net]
  set tap_net [[$tap findITerm Y] getNet]
  foreach item $group {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $tap_net
  }
  set input [$tap findITerm A]

  # Nearest sources by predicted arrival, then measured
  set ranked {}
  foreach net $tap_sources {
    set driver [net_driver $net]
    lassign [$driver getLocation] driver_x driver_y
    set reach [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
    if {$reach > $port_tap_reach} {
      continue
    }
    if {[catch {rise_arrival [$driver getName]/Y slow} arrival]} {
      continue
    }
    set predicted [expr {$arrival + 2 * $stage_delay - [dict get $means slow]}]
    lappend ranked [list [tap_score $predicted] $reach $net]
  }
  set best $first_net
  set best_score 1e9
  foreach entry [lrange [lsort -real -index 0 [lsort -real -index 1 $ranked]] 0 5] {
    set net [lindex $entry 2]
    $input disconnect
    $input connect $net
    refresh_clock_nets [concat [dict keys $old_nets] [list [$net getName] [$tap_net getName]]]
    set score [tap_score [tap_offset $pins]]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {![llength $ranked]} {
    puts "Port register tap $taps: no source within $port_tap_reach um, left on its first leaf"
  }
  $input disconnect
  $input connect $best
  refresh_clock_nets [concat [dict keys $old_nets] [list [$best getName] [$tap_net getName]]]

  # Pads ahead of the tap. A pad that overshoots further than the offset
  # it corrects is taken out again.
  set offset [tap_offset $pins]
  set pads {}
  while {$offset < -$stage_delay / 2.0 && [llength $pads] < $pad_limit} {
    set source [$input getNet]
    set pad [add_clock_buffer port_tap_pad_${taps}_[llength $pads] $x $y $source]
    set pad_net [[$pad findITerm Y] getNet]
    $input disconnect
    $input connect $pad_net
    refresh_clock_nets [list [$source getName] [$pad_net getName] [$tap_net getName]]
    set padded_offset [tap_offset $pins]
    if {abs($padded_offset) > abs($offset)} {
      $input disconnect
      $input connect $source
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      refresh_clock_nets [list [$source getName] [$tap_net getName]]
      break
    }
    lappend pads $pad
    set offset $padded_offset
  }

  # A group that the tap leaves no nearer the mean goes back to its leaves
  if {abs($offset) >= abs($offset_before)} {
    foreach item $group leaf $leaves {
      [lindex $item 3] disconnect
      [lindex $item 3] connect $leaf
    }
    foreach cell [concat $pads [list $tap]] {
      set net [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    refresh_clock_nets [concat [dict keys $old_nets] [list [$best getName]]]
    puts [format "Port register tap %d: %d registers at %+.1f ps, %+.1f ps on a tap, put back" $taps \
          [llength $group] $offset_before $offset]
    continue
  }
  incr tap_pads [llength $pads]
  puts [format "Port register tap %d: %d registers from %+.1f to %+.1f ps, fed from %s, %d pads" $taps \
        [llength $group] $offset_before $offset [[net_driver $best] getName] [llength $pads]]
  incr taps
}

# Leaf buffers left without loads
set idle_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [clock_loads $net]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr idle_leaves
}
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name all_pins mean_times
set means {}
dict for {corner time} $mean_times {
  dict set means $corner [sta::time_sta_ui $time]
}
lassign [port_clock_spread clk $registers $means $port_limit] early_most late_most over
puts [format "Port register taps: %d taps, %d pads, %d gated port registers left, %d idle leaf buffers removed" \
      $taps $tap_pads $gated_count $idle_leaves]
puts [format "Port register taps: after, port registers %+.1f to %+.1f ps from the mean, %d beyond %.1f ps" \
      $early_most $late_most $over $port_limit]
detailed_placement
set offset [tune_line]
foreach corner {slow fast} {
  puts [format "Register tree delay: %d buffers, top's registers %+.1f ps from the slices' at the %s corner" \
        [llength $line_buffers] [expr {[mean_clock_arrival clk $corner] - [slice_target $corner]}] $corner]
}

# ============================================================================
# Legalize and report
# ============================================================================
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  set times [lmap entry $slice_pins {rise_arrival [[[lindex $entry 0] getInst] getName]/clk $corner}]
  puts [format "Slice trunk at the %s corner: pins %.1f to %.1f ps, registers %+.1f ps from the slices'" $corner \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[mean_clock_arrival clk $corner] - [slice_target $corner]}]]
}
