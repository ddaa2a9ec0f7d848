# ----------------------------------------------------------------------------
# flat_timing.tcl - flat timing of the top with its eight slices
# ----------------------------------------------------------------------------

set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc note {args} {
  set line [join $args ""]
  lappend ::lines $line
  puts $line
}

proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {step} {
  puts [format "time %-20s %5d s" $step [expr {[clock seconds] - $::start}]]
}

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

set project       [file normalize [file dirname [info script]]/..]
set corner        [env_value FLAT_CORNER slow]
set mode          [env_value SIGNOFF_MODE func]
set top_netlist   [env_value TOP_NETLIST]
set slice_netlist [env_value SLICE_NETLIST]
set top_spef      [env_value TOP_SPEF]
set slice_spef    [env_value SLICE_SPEF]
set parasitics    [expr {[env_value FLAT_NO_PARASITICS 0] ne "1"}]
set report_file   [env_value FLAT_REPORT flat_timing_${mode}_${corner}.rpt]
set slices        {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# Drivers with loads that may stay without parasitics once both levels are read
set unannotated_max [env_value FLAT_UNANNOTATED_MAX 0]

# ============================================================================
# Inputs
# ============================================================================
proc check_inputs {} {
  global corner mode parasitics
  if {$corner ni {slow fast}} {
    fail "FLAT_CORNER is '$corner', not slow or fast"
  }
  if {$mode ni {func shift}} {
    fail "SIGNOFF_MODE is '$mode', not func or shift"
  }
  set required {TOP_NETLIST SLICE_NETLIST}
  if {$parasitics} {
    lappend required TOP_SPEF SLICE_SPEF
  }
  foreach name $required {
    set path [env_value $name]
    if {$path eq ""} {
      fail "$name is not set"
    } elseif {![file readable $path] || [file size $path] == 0} {
      fail "$name $path is missing or empty"
    }
  }
  return [expr {[llength $::failures] == 0}]
}

# ============================================================================
# Libraries and netlists
# ============================================================================
proc read_design {} {
  global corner top_netlist slice_netlist slices
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib

  # The slice comes from its own netlist, never from a timing view
  read_verilog $top_netlist
  read_verilog $slice_netlist
  if {![link_design biggar_cbt]} {
    fail "biggar_cbt does not link"
    return 0
  }

  set counts {}
  foreach name $slices {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      fail "instance $name is missing from the top netlist"
      continue
    }
    if {[$inst is_leaf]} {
      fail "$name is a leaf ([[$inst cell] name]), not the netlist of cbt_slice"
      continue
    }
    lappend counts [llength [get_cells $name/*]]
  }
  if {[llength [lsort -unique $counts]] > 1} {
    fail "slice instances differ in size: $counts cells"
  }

  set leaves 0
  set black_boxes {}
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
      continue
    }
    incr leaves

    # Taps, fillers and decaps have no signal pins and no timing arcs
    if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]]} {
      lappend black_boxes "[get_full_name $inst] ([[$inst cell] name])"
    }
  }
  note [format "%-16s %d leaf instances, %s in each slice" cells $leaves [lindex $counts 0]]
  if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no Liberty cell, first [lindex $black_boxes 0]"
  }
  return [expr {[llength $::failures] == 0}]
}

# ============================================================================
# Parasitics
# ============================================================================
proc read_parasitics {} {
  global top_spef slice_spef slices parasitics unannotated_max
  if {!$parasitics} {
    puts "NO PARASITICS"
    note [format "%-16s %s" parasitics "NO PARASITICS (wire delay zero)"]
    fail "no parasitics were read, so the result is no sign-off figure"
    return
  }
  if {[catch {read_spef $top_spef} message]} {
    fail "read_spef $top_spef: $message"
  }
  foreach name $slices {
    if {[catch {read_spef -path $name $slice_spef} message]} {
      fail "read_spef -path $name $slice_spef: $message"
    }
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "report_parasitic_annotation gave no counts"
    return
  }

  # A driver whose net has no load (an unused input port, a spare output)
  # times nothing, so it is listed apart
  set missing {}
  set idle 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[has_loads $name]} {
      lappend missing $name
    } else {
      incr idle
    }
  }
  note [format "%-16s %d drivers unannotated (%d of them without loads) and %d partially annotated, limit %d" \
          parasitics $unannotated $idle $partial $unannotated_max]
  if {[llength $missing] + $partial > $unannotated_max} {
    fail "[expr {[llength $missing] + $partial}] drivers with loads lack parasitics, more than $unannotated_max: [join [lrange $missing 0 4] {, }]"
  }
}

proc has_loads {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set found 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# ============================================================================
# Constraints
# ============================================================================
proc read_constraints {} {
  global project mode
  set ::clock_tree_built [env_value FLAT_CLOCK_TREE 1]
  read_sdc $project/constraints/biggar_cbt.sdc

  # The slice's own SDC is not read here, so the SRAM's wider derate is set
  # as that SDC sets it. It replaces the 5% of the top SDC on those cells
  # instead of adding to it.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so in shift mode the gates' own SE pins are held at 0. The gated
  # registers are then timed, as sign-off times them.
  if {$mode eq "shift"} {
    suppress_msg 1521
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    }
  }
  note [format "%-16s %s" derates "5% on cells and nets as biggar_cbt.sdc sets them, 10% on fakeram7_64x256 cells"]
  note [format "%-16s %s" clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
}

# ============================================================================
# Timing
# ============================================================================
# Path ends live only until the next search, so their figures are copied
# out at once: {slack startpoint endpoint}, or nothing without a path
proc worst_path {side args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [$path_end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
    }
  }
  return $worst
}

proc slack_text {worst} {
  if {![llength $worst]} {
    return "no path"
  }
  return [ps [lindex $worst 0]]
}

proc check_slack {label worst} {
  if {[llength $worst] && [lindex $worst 0] < 0} {
    fail "$label slack [ps [lindex $worst 0]] ps"
  }
}

proc report_summary {} {
  note ""
  note "Worst and total negative slack (ps)"
  foreach {label side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    note [format "  %-8s WNS %10s  TNS %12s" $label [ps $worst] [ps $total]]
    if {$worst < 0} {
      fail "$label WNS [ps $worst] ps"
    }
  }
}

# A path into a slice ends at a slice register or SRAM, and a path out of a
# slice starts at one, since no slice port has a combinational path to
# another (Biggar-CBT Interface, section 9)
proc report_crossings {paths_file} {
  global slices
  set slice_inputs  {}
  set slice_outputs {}
  foreach pin [get_pins -of_objects [get_cells $slices]] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin name] ne "clk"} {
      lappend slice_inputs $pin
    } elseif {$direction eq "output"} {
      lappend slice_outputs $pin
    }
  }
  set crossings [list "into a slice" $slice_inputs "out of a slice" $slice_outputs]

  note ""
  note "Paths across a slice boundary, worst slack (ps)"
  note [format "  %-15s %10s %10s  %s" crossing setup hold "worst setup path"]
  foreach {label pins} $crossings {
    set setup [worst_path max -through $pins]
    set hold  [worst_path min -through $pins]
    set route ""
    if {[llength $setup]} {
      set route "[lindex $setup 1] -> [lindex $setup 2]"
      report_checks -through $pins -path_delay max -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} >> $paths_file
    }
    if {[llength $hold]} {
      report_checks -through $pins -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_file
    }
    note [format "  %-15s %10s %10s  %s" $label [slack_text $setup] [slack_text $hold] $route]
    if {![llength $setup] || ![llength $hold]} {
      fail "no timed path $label"
    }
  }
}

proc report_segments {} {
  global slices
  set segments {
    bc   {bc_*}
    st   {st_*}
    ctl  {ctl_*}
    link {drn_* fti_* fto_*}
  }
  note ""
  note "Worst slack per bus segment, setup / hold (ps)"
  set header [format "  %-5s" segment]
  foreach name $slices {
    append header [format " %15s" $name]
  }
  note $header
  foreach {segment patterns} $segments {
    set row [format "  %-5s" $segment]
    foreach name $slices {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $name/$pattern]
      }
      if {![llength $pins]} {
        fail "$name has no $segment pins"
        append row [format " %15s" "no pins"]
        continue
      }
      set setup [worst_path max -through $pins]
      set hold  [worst_path min -through $pins]
      append row [format " %15s" "[slack_text $setup] / [slack_text $hold]"]
      if {![llength $setup] || ![llength $hold]} {
        fail "no timed path through $name $segment"
      }
      check_slack "$name $segment setup" $setup
      check_slack "$name $segment hold" $hold
    }
    note $row
  }

  # The report stream leaves the top at its west edge
  set report_inputs  [get_ports rpt_tready]
  set report_outputs [get_ports {rpt_tvalid rpt_tdata* rpt_tkeep* rpt_tuser* rpt_tlast}]
  set setup [worst_path max -through [concat $report_inputs $report_outputs]]
  set hold  [worst_path min -through [concat $report_inputs $report_outputs]]
  note [format "  %-5s %15s (top ports)" rpt "[slack_text $setup] / [slack_text $hold]"]
  if {![llength $setup] || ![llength $hold]} {
    fail "no timed path through the rpt_* ports"
  }
  check_slack "rpt setup" $setup
  check_slack "rpt hold" $hold
}

# ============================================================================
# Port budgets
# ============================================================================
# Each slice port's budget is the share of the period spent outside the
# slice, counted from the mean clock arrival at the slice's registers, as the
# slice's SDC counts it. Outside is what the flat design needs: an input's
# latest arrival, or for an output the period less its required time and
# the setup uncertainty. Room is the largest budget that the slice's own path
# leaves, and the two differ by the slack. Hierarchical pins have no timing
# vertex, so the leaf pins just inside the boundary stand for them.
set setup_uncertainty 32e-12

proc slice_mean_arrivals {} {
  global slices
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set slice [lindex [split [get_full_name $pin] /] 0]
    if {$slice ni $slices} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk]} {
      continue
    }
    dict for {corner time} [dict get $found clk] {
      dict lappend sums $slice $time
    }
  }
  set means {}
  foreach slice $slices {
    if {![dict exists $sums $slice]} {
      fail "no clk register clock arrival found in $slice"
      continue
    }
    set times [dict get $sums $slice]
    dict set means $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# {outside room} of one slice pin in seconds, or nothing without a timed path
proc pin_budget {pin slice mean} {
  global setup_uncertainty
  set period [[sta::find_clock clk] period]
  set input  [expr {[get_property $pin direction] eq "input"}]
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {![$leaf is_leaf] || ![string match $slice/* [get_full_name $leaf]]} {
      continue
    }
    if {!($input ? [$leaf is_load] : [$leaf is_driver])} {
      continue
    }
    set vertex  [lindex [$leaf vertices] 0]
    set latest  [sta::vertex_worst_arrival_path $vertex max]
    set tightest [sta::vertex_worst_slack_path $vertex max]
    if {$latest eq "NULL" || $tightest eq "NULL"} {
      continue
    }

    # A vertex that no path reaches keeps an infinite time
    set arrival  [$latest arrival]
    set required [$tightest required]
    if {abs($arrival) > 1e-6 || abs($required) > 1e-6} {
      continue
    }
    if {$input} {
      set budget [list [expr {$arrival - $mean}] [expr {$required - $mean}]]
    } else {
      set budget [list [expr {$period + $mean - $setup_uncertainty - $required}] \
                       [expr {$period + $mean - $setup_uncertainty - $arrival}]]
    }
    if {![llength $found]} {
      set found $budget
    } else {
      set found [list [expr {max([lindex $found 0], [lindex $budget 0])}] \
                      [expr {min([lindex $found 1], [lindex $budget 1])}]]
    }
  }
  $pins finish
  return $found
}

proc share {seconds} {
  set period [[sta::find_clock clk] period]
  return [format "%s (%.1f%%)" [ps $seconds] [expr {100.0 * $seconds / $period}]]
}

proc report_budgets {} {
  global slices
  set groups {
    bc        in  {bc_*}
    ctl       in  {ctl_valid ctl_write ctl_addr* ctl_wdata*}
    rst       in  {rst_n cfg_rst_n}
    fti       in  {fti_valid fti_last fti_data*}
    drn_ready in  {drn_ready}
    fto_ready in  {fto_ready}
    st        out {st_*}
    ctl_rdata out {ctl_rdata*}
    drn       out {drn_valid drn_last drn_data*}
    fti_ready out {fti_ready}
    fto       out {fto_valid fto_last fto_data*}
  }
  set means [slice_mean_arrivals]
  sta::find_requireds
  note ""
  note "Slice port budgets, worst over the slices, ps and share of the period"
  note [format "  %-10s %-4s %5s %18s %18s  %s" group dir pins outside room "pin of the worst outside share"]
  foreach {group direction patterns} $groups {
    set outside {}
    set room {}
    set where ""
    set counted 0
    foreach slice [dict keys $means] {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $slice/$pattern] {
          set budget [pin_budget $pin $slice [dict get $means $slice]]
          if {![llength $budget]} {
            continue
          }
          incr counted
          lassign $budget pin_outside pin_room
          if {![llength $outside] || $pin_outside > $outside} {
            set outside $pin_outside
            set where [get_full_name $pin]
          }
          if {![llength $room] || $pin_room < $room} {
            set room $pin_room
          }
        }
      }
    }
    if {!$counted} {
      fail "no timed pin in slice port group $group"
      note [format "  %-10s %-4s %5s" $group $direction "none"]
      continue
    }
    note [format "  %-10s %-4s %5d %18s %18s  %s" $group $direction $counted [share $outside] [share $room] $where]
  }
}

# ============================================================================
# Run
# ============================================================================
note "Flat timing of biggar_cbt with eight cbt_slice netlists"
note [format "%-16s %s" corner $corner]
note [format "%-16s %s" mode $mode]
note [format "%-16s %s" "top netlist" $top_netlist]
note [format "%-16s %s" "slice netlist" $slice_netlist]
note [format "%-16s %s" "top SPEF" [expr {$parasitics ? $top_spef : "not read"}]]
note [format "%-16s %s" "slice SPEF" [expr {$parasitics ? "$slice_spef, once per slice" : "not read"}]]

set start [clock seconds]
set paths_file [file rootname $report_file].paths.rpt
close [open $paths_file w]
if {[catch {
  if {[check_inputs] && [read_design]} {
    elapsed design
    read_parasitics
    elapsed parasitics
    read_constraints
    elapsed constraints
    report_summary
    elapsed summary
    report_crossings $paths_file
    elapsed crossings
    report_segments
    elapsed segments
    if {$mode eq "func"} {
      report_budgets
      elapsed budgets
    }
  }
} message]} {
  fail "error: $message"
}

note ""
foreach failure $failures {
  note "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
note "FLAT TIMING $verdict $mode $corner"

set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$verdict eq "PASS" ? 0 : 1}]
