# ----------------------------------------------------------------------------
# floorplan_top.tcl - top outline, slices, keep-out, pins and taps
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Outline
# ============================================================================
set slice [$db findMaster cbt_slice]
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Columns from west to east: strip, 0, channel, 1, hub, 2, channel, 3, margin
set column_x [list $west_strip_width]
lappend column_x [expr {[lindex $column_x 0] + $slice_width + $channel_width}]
lappend column_x [expr {[lindex $column_x 1] + $slice_width + $hub_width}]
lappend column_x [expr {[lindex $column_x 2] + $slice_width + $channel_width}]
set hub_x0 [expr {[lindex $column_x 1] + $slice_width}]
set hub_x1 [lindex $column_x 2]
set die_width [expr {[lindex $column_x 3] + $slice_width + $east_margin_width}]

# Rows from south to north: report channel, row 1, spine, row 0, edge. The
# report stream runs from the hub's south end along the south edge to the
# west strip, which keeps its 155 signals off the spine.
set row_y [list [expr {$report_channel_width + $slice_height + $spine_width}] $report_channel_width]
set die_height [expr {$report_channel_width + 2 * $slice_height + $spine_width + $north_edge_width}]
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "Top die %.3f x %.3f um, ratio %.3f, hub %.3f to %.3f um" \
      $die_width $die_height [expr {$die_width / $die_height}] $hub_x0 $hub_x1]

set core_box [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Slices
# ============================================================================
foreach {name column row} $slice_sites {
  if {[$block findInst $name] eq "NULL"} {
    error "slice instance $name not found"
  }
  set orient [dict get $slice_orient [list $column $row]]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] -orientation $orient
}

# ============================================================================
# Column channels and keep-out
# ============================================================================
# Rows are cut out of a box, so that no cell, tap or filler lands in it
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set x_start [$box xMin]
    set x_end   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $x_start) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {int(ceil(double($x1 - $x_start) / $step)) * $step + $x_start}]
    set east_sites [expr {($x_end - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# The channels between columns 0 and 1 and between columns 2 and 3 take no
# cells in their middle part, 40 um clear of each end. Their only nets there
# are the drain links, which pass from pin to pin. A cell placed there for
# wire length reached the hub straight through the next slice, where the top
# has no horizontal layer (run top-grt-10). Cutting the whole channel moved
# the cells at its spine end into the corner of the spine and the hub, which
# then overflowed (run top-grt-11).
set channel_end [expr {round(40.0 * $dbu)}]
foreach {west east} {u_slice_0 u_slice_1 u_slice_4 u_slice_5 u_slice_2 u_slice_3 u_slice_6 u_slice_7} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  cut_rows [$west_box xMax] [expr {[$west_box yMin] + $channel_end}] [$east_box xMin] [expr {[$east_box yMax] - $channel_end}]
}

# The monitor site is centred on the die's north edge and must lie in the
# hub, a macro halo clear of both slices. It takes no cells and no wires
# below M8.
set keepout_x0 [expr {($die_width - $keepout_size) / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
if {$keepout_x0 < $hub_x0 + $macro_halo - 0.0005 || $keepout_x1 > $hub_x1 - $macro_halo + 0.0005} {
  error [format "keep-out %.3f to %.3f um does not fit the hub %.3f to %.3f um" $keepout_x0 $keepout_x1 $hub_x0 $hub_x1]
}
set keepout_y0 [expr {$die_height - $keepout_size}]
set keepout_y1 $die_height
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
cut_rows [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
         [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
set tech [$db getTech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# ============================================================================
# Pins
# ============================================================================
# The APB port, pclk, presetn and the scan ports are on the south edge, APB
# and the pclk chain under the hub next to the control unit. The clk chains'
# ports lie under column 0, where the chains enter the first slice and leave
# the last one. The report port
# enters the west edge at its south end, beside its station. The command and
# acknowledge ports, clk and rst_n take the rest of the west edge.
set apb_pins {}
set scan_pins {}
set report_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(p[a-z]+|scan_in\[4\]|scan_out\[4\])} $name]} {
    lappend apb_pins $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend scan_pins $name
  } elseif {[regexp {^rpt_} $name]} {
    lappend report_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-*" $report_station_height]
set_io_pin_constraint -pin_names $report_pins -region [format "left:0-%.3f" $report_station_height]
set_io_pin_constraint -pin_names $apb_pins -region [format "bottom:%.3f-%.3f" $hub_x0 $hub_x1]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.3f-%.3f" \
  [lindex $column_x 0] [expr {[lindex $column_x 0] + $slice_width}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# ============================================================================
# Port register copies
# ============================================================================
# Synthesis merges equal registers into the copy that the RTL keeps, and
# cmd_ready came out driven by the reset register of u_slice_6, which then
# sat between the west edge and the slice. A port register that also drives
# slice pins gets a copy beside it for those pins, with an inverter where
# the pin saw an odd number of inversions, so that each can be held by its
# own pin.
source $::env(PROJECT)/flow/port_clock.tcl
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Slice pins below a net through buffers and inverters, each with its parity
proc slice_loads {net} {
  set loads {}
  set front [list $net 0]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach {net parity} $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend loads $iterm $parity
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set output [output_iterm $inst]
          if {$output ne ""} {
            lappend next [$output getNet] [expr {$parity ^ [string match INV* [$master getName]]}]
          }
        }
      }
    }
    set front $next
  }
  return $loads
}

set copies 0
set copy_inverter [$db findMaster INVx2_ASAP7_75t_R]
dict for {port registers} [port_registers $port_clock_skip] {
  if {[[$block findBTerm $port] getIoType] ne "OUTPUT"} {
    continue
  }
  foreach register $registers {
    set output [output_iterm $register]
    set loads [slice_loads [$output getNet]]
    if {![llength $loads]} {
      continue
    }
    set copy [odb::dbInst_create $block [$register getMaster] [$register getName]_slice]
    foreach pin {D CLK} {
      [$copy findITerm $pin] connect [[$register findITerm $pin] getNet]
    }
    set copy_output [$copy findITerm [[$output getMTerm] getName]]
    set copy_net [odb::dbNet_create $block [$register getName]_slice_q]
    $copy_output connect $copy_net
    set inverted_net ""
    foreach {iterm parity} $loads {
      $iterm disconnect
      if {$parity} {
        if {$inverted_net eq ""} {
          set inverter [odb::dbInst_create $block $copy_inverter [$register getName]_slice_inverter]
          set inverted_net [odb::dbNet_create $block [$register getName]_slice_q_inverted]
          [$inverter findITerm A] connect $copy_net
          [$inverter findITerm Y] connect $inverted_net
        }
        $iterm connect $inverted_net
      } else {
        $iterm connect $copy_net
      }
      puts "Port register copy: [$register getName] of $port, copy for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr copies
  }
}
puts "Port register copies: $copies"

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/2_floorplan.odb
