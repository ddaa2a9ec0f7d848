# ----------------------------------------------------------------------------
# power_ir.tcl - workload power and static IR drop of one level
# ----------------------------------------------------------------------------

set project   $::env(PROJECT)
set level     $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set final_dir $::env(FINAL_DIR)
set failures  0

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

proc record {text} {
  puts "RESULT $text"
  puts $::summary $text
  flush $::summary
}

# Output of a command, kept for parsing
proc captured {args} {
  tee -quiet -variable text $args
  return $text
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# ============================================================================
# Inputs
# ============================================================================
set odb_file    $final_dir/11_final.odb
set netlist     $final_dir/11_final.v
set spef_file   $final_dir/11_final_typical.spef
set activity    $::env(ACTIVITY)
set scope       $::env(ACTIVITY_SCOPE)
set limits_file $project/signoff/$level.limits.toml
set bumps_file  $project/signoff/$level.power.toml
foreach path [list $odb_file $netlist $spef_file $activity $limits_file] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path is missing or empty"
  }
}

set limits [read_text $limits_file]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> drop_limit_pct]} {
  fail "no ir_drop_pct in $limits_file"
}
set macro_mw {}
foreach {-> master milliwatts} [regexp -all -line -inline {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_mw $master $milliwatts
}

# A hardened block counts with the power of its own run
if {$level eq "biggar_cbt"} {
  if {![info exists ::env(SLICE_MW)] || ![string is double -strict $::env(SLICE_MW)]} {
    fail "no power of the slice's own run (SLICE_MW)"
  }
  dict set macro_mw cbt_slice $::env(SLICE_MW)
}

file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

# Power is judged at the typical corner, as the sign-off configuration
# names no [power] corner
set ::env(CORNER)   TC
set ::env(INPUT_DB) $odb_file
set ::env(BUILD_DIR) $out_dir
source $project/flow/open.tcl
read_spef $spef_file

# ============================================================================
# Activity
# ============================================================================
# Cells whose names carry a '/' take '__' for it, as the activity file
# does, because OpenSTA's SAIF lexer takes no '/' inside a name
set block [ord::get_db_block]
set original_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} continue
  set renamed [string map {/ __} $name]
  if {[$block findInst $renamed] ne "NULL"} {
    fail "cannot rename $name to $renamed: the name is taken"
  }
  $inst rename $renamed
  dict set original_names [string map {\\ {}} $renamed] [string map {\\ {}} $name]
}

if {[catch {read_saif -scope $scope $activity} message]} {
  fail "activity of $activity under $scope not read: $message"
}
set annotation [captured report_activity_annotation]
set counts {vcd 0 saif 0 input 0}
foreach {-> kind count} [regexp -all -line -inline {^(vcd|saif|input|unannotated)\s+([0-9]+)\s*$} $annotation] {
  dict set counts $kind $count
}
if {![dict exists $counts unannotated] || [dict get $counts unannotated] > 1e12} {
  fail "activity annotation report not understood"
}
set annotated [expr {[dict get $counts vcd] + [dict get $counts saif]}]
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {$pins == 0} {
  fail "no pins counted in the activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
record [format "activity %s scope %s pins %d annotated %d (%.1f%%)" \
  [file tail $activity] $scope $pins $annotated $annotated_pct]
if {$annotated_pct < 95.0} {
  puts "FAIL activity: $annotated of $pins pins annotated, under 95%"
  incr failures
}

# ============================================================================
# Power by group
# ============================================================================
set power_report [captured report_power -digits 6]
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set number {[-+0-9.eE]+}
  if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" \
          $power_report -> internal switching leakage total]} {
    fail "power report has no $group row"
  }
  dict set groups $group [list $internal $switching $leakage $total]
}

# Each macro of a fixed figure draws it on top of what its Liberty gives
set macro_watts {}
set macro_count {}
set added 0.0
dict for {master milliwatts} $macro_mw {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $cells] == 0} {
    fail "no instance of $master in the database"
  }
  foreach cell $cells {
    set own [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set macro_watts [sta::sta_to_db_inst $cell] [expr {$own + $milliwatts * 1e-3}]
    set added [expr {$added + $milliwatts * 1e-3}]
  }
  dict set macro_count $master [llength $cells]
}

proc milliwatts {watts} { format %.3f [expr {$watts * 1e3}] }
foreach group {Sequential Combinational Clock Macro Pad} {
  lassign [dict get $groups $group] internal switching leakage total
  set fixed [expr {$group eq "Macro" ? $added : 0.0}]
  record [format "power %-13s %10s mW  internal %s switching %s leakage %s fixed %s" $group \
    [milliwatts [expr {$total + $fixed}]] [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] [milliwatts $fixed]]
}
set total_watts [expr {[lindex [dict get $groups Total] 3] + $added}]
record [format "power %-13s %10s mW" Total [milliwatts $total_watts]]
dict for {master count} $macro_count {
  record "macro $master $count instances at [dict get $macro_mw $master] mW"
}

# ============================================================================
# Grid
# ============================================================================
# The kit's LEF gives M8 and M9 no resistance, which stops the solver
# (PSM-0021), so they take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {![file isfile $::env(CASE)]} {
    fail "no case $::env(CASE)"
  }
  source $::env(CASE)
}

set tech [ord::get_db_tech]

# Supply of the corner
set liberty_text [exec zcat $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner_tag}_nldm_220122.lib.gz]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty_text -> supply_volts]} {
  fail "no nom_voltage in the $corner_tag Liberty"
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
dict for {inst watts} $macro_watts {
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# Feed points of the top as [layer x y] in um, by net
set sources {}
if {[file exists $bumps_file]} {
  set net_name ""
  foreach line [split [read_text $bumps_file] \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net_name]} continue
    if {[regexp {^\s*\]} $line]} {
      set net_name ""
    } elseif {$net_name ne "" && [regexp {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
      dict lappend sources $net_name [list $layer $x $y]
    }
  }
  foreach name {VDD VSS} {
    if {![dict exists $sources $name]} {
      fail "no sources.$name points in $bumps_file"
    }
  }
}

# The solver feeds a net over all of its pins. Pins that are not feed
# points become plain wires, so that the grid keeps them.
proc pins_to_wires {net keep_layer} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set kept 0
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        incr kept [expr {[[$box getTechLayer] getName] eq $keep_layer}]
      }
      if {!$kept} {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Each feed point covers its strap's width across, and half the step to
# the next point along, so that a bump's points join into one pad
proc feed_box {net layer x y step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
      set half [expr {round($step * $dbu / 2.0)}]
      if {[$box getDX] < [$box getDY]} {
        return [list [$box xMin] [expr {max($py - $half, [$box yMin])}] [$box xMax] [expr {min($py + $half, [$box yMax])}]]
      }
      return [list [expr {max($px - $half, [$box xMin])}] [$box yMin] [expr {min($px + $half, [$box xMax])}] [$box yMax]]
    }
  }
  return {}
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {[dict exists $sources $name]} {
    pins_to_wires $net ""
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net ${name}_feed]
    }
    set pin [odb::dbBPin_create $port]
    set step 2.0
    foreach point [dict get $sources $name] {
      lassign $point layer x y
      set box [feed_box $net $layer $x $y $step]
      if {$box eq ""} {
        fail "feed point $point of $name lies on no $layer wire of $name"
      }
      odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    }
    $pin setPlacementStatus FIRM
    dict set feed $name "[llength [dict get $sources $name]] points of [file tail $bumps_file]"
  } else {
    # A block without sources is fed over its pins on their highest layer
    set top_layer ""
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set layer [$box getTechLayer]
          if {$top_layer eq "" || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
            set top_layer [$layer getName]
          }
        }
      }
    }
    if {$top_layer eq ""} {
      fail "$name has no block pin and no sources"
    }
    pins_to_wires $net $top_layer
    dict set feed $name "pins on $top_layer"
  }
}

# ============================================================================
# Static IR drop
# ============================================================================
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    puts "FAIL grid $name: not in one piece from its feed points to every cell ($message)"
    incr failures
    continue
  }

  set voltage_file $out_dir/$name.voltage.csv
  file delete -force $voltage_file
  set ir_report [captured analyze_power_grid -net $name -voltage_file $voltage_file]
  if {[regexp {PSM-007[123]} $ir_report]} {
    puts "FAIL drop $name: the solver found no node under the feed points"
    incr failures
    continue
  }
  set number {[-+0-9.eE]+}
  if {![regexp -line "^Worstcase IR drop\\s*:\\s*($number) V" $ir_report -> worst_volts] ||
      ![regexp -line "^Supply voltage\\s*:\\s*($number) V" $ir_report -> solver_volts]} {
    fail "IR report of $name not understood"
  }
  set rail [expr {$name eq "VDD" ? $supply_volts : 0.0}]
  if {abs($solver_volts - $rail) > 1e-6} {
    fail "the solver took $solver_volts V for $name, not $rail V"
  }

  # Place of the worst instance, from the voltage file
  if {![file exists $voltage_file]} {
    fail "no voltage file written for $name"
  }
  set worst_inst ""
  set worst_inst_drop -1.0
  set stream [open $voltage_file]
  gets $stream header
  set columns [split $header ,]
  set column_inst [lsearch -regexp $columns {^\s*Instance}]
  set column_x    [lsearch -regexp $columns {^\s*X location}]
  set column_y    [lsearch -regexp $columns {^\s*Y location}]
  set column_volt [lsearch -regexp $columns {^\s*Voltage}]
  if {-1 in [list $column_inst $column_x $column_y $column_volt]} {
    fail "voltage file of $name has columns $header"
  }
  while {[gets $stream row] >= 0} {
    set fields [split $row ,]
    set drop [expr {abs([lindex $fields $column_volt] - $rail)}]
    if {$drop > $worst_inst_drop} {
      set worst_inst_drop $drop
      set worst_inst [string map {\\ {}} [lindex $fields $column_inst]]
      if {[dict exists $original_names $worst_inst]} {
        set worst_inst [dict get $original_names $worst_inst]
      }
      set worst_x [lindex $fields $column_x]
      set worst_y [lindex $fields $column_y]
    }
  }
  close $stream
  if {$worst_inst eq ""} {
    fail "voltage file of $name lists no instance"
  }

  set drop_pct [expr {100.0 * $worst_volts / $supply_volts}]
  set verdict [expr {$drop_pct <= $drop_limit_pct ? "PASS" : "FAIL"}]
  record [format "drop %s %.3f%% (%.2f mV of %.3f V) limit %s%% %s, worst instance %s at (%s, %s) %.2f mV, fed at %s" \
    $name $drop_pct [expr {$worst_volts * 1e3}] $supply_volts $drop_limit_pct $verdict \
    $worst_inst $worst_x $worst_y [expr {$worst_inst_drop * 1e3}] [dict get $feed $name]]
  if {$verdict ne "PASS"} {
    puts "FAIL drop $name: [format %.3f $drop_pct]% over the limit of $drop_limit_pct%"
    incr failures
  }
}

close $summary
if {$failures} {
  exit 1
}
puts "PASS $level power and IR drop"
