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
# Bus segments
# ============================================================================
source $project/scripts/bus_stations.tcl
set segment_rows {}

# Registers of every station, keyed by scope (top or a slice) and station
proc index_stations {} {
  global top_stations slice_stations station_cells
  set station_cells {}
  foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    set scope top
    set local $name
    set stations $top_stations
    if {[regexp {^(u_slice_\d+)/(.*)$} $name -> scope local]} {
      set stations $slice_stations
    }
    foreach {station patterns} $stations {
      foreach pattern $patterns {
        if {[string match $pattern $local]} {
          dict lappend station_cells $scope,$station $cell
          break
        }
      }
    }
  }
}

proc station {scope name} {
  global station_cells top_stations slice_stations
  if {[dict exists $station_cells $scope,$name]} {
    return [dict get $station_cells $scope,$name]
  }
  set patterns [dict get [expr {$scope eq "top" ? $top_stations : $slice_stations}] $name]
  set where [expr {$scope eq "top" ? "the top" : $scope}]
  error "no station: no registers named [join [string map {\\ {}} $patterns] {, }] in $where"
}

proc slice_pins {slice patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $slice/$pattern]
  }
  if {![llength $pins]} {
    error "no pins: $slice has no [join $patterns {, }]"
  }
  return $pins
}

proc port_list {patterns} {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "no pins: the top has no ports [join $patterns {, }]"
  }
  return $ports
}

proc segment_line {bus name from to count setup hold endpoint} {
  lappend ::segment_rows [join [list $bus $name $from $to $count $setup $hold $endpoint] \t]
}

# The body returns the signal count, the path options and, where the options
# cannot say it, the instance that every path must start in. A station or pin
# that does not resolve, or a segment without a timed path, is a FAIL row.
proc segment {bus name from to body} {
  if {[catch {uplevel 1 $body} result]} {
    segment_line $bus $name $from $to - FAIL FAIL $result
    fail "$bus $name: $result"
    return
  }
  lassign $result count options start
  set setup [worst_path max {*}$options]
  set hold  [worst_path min {*}$options]
  if {![llength $setup] || ![llength $hold]} {
    set missing [expr {[llength $setup] ? "hold" : [llength $hold] ? "setup" : "setup or hold"}]
    segment_line $bus $name $from $to $count FAIL FAIL "no timed $missing path"
    fail "$bus $name: no timed $missing path"
    return
  }
  foreach worst [list $setup $hold] {
    if {$start ne "" && ![string match $start/* [lindex $worst 1]]} {
      set found [string map {\\ {}} [lindex $worst 1]]
      segment_line $bus $name $from $to $count FAIL FAIL "worst path starts at $found, outside $start"
      fail "$bus $name: worst path starts at $found, outside $start"
      return
    }
  }
  set worst [expr {[lindex $setup 0] <= [lindex $hold 0] ? $setup : $hold}]
  segment_line $bus $name $from $to $count [ps [lindex $setup 0]] [ps [lindex $hold 0]] \
    [string map {\\ {}} [lindex $worst 2]]
  check_slack "$bus $name setup" $setup
  check_slack "$bus $name hold" $hold
}

proc report_bus_segments {segments_file} {
  global mode slice_columns drain_links scan_order corner

  # Broadcast
  segment broadcast "launch to hub station" launch hub_broadcast {
    set to [station top hub_broadcast]
    list [llength $to] [list -from [station top launch] -to $to]
  }
  dict for {slice column} $slice_columns {
    set from [expr {$column < 2 ? "launch" : "hub_broadcast"}]
    segment broadcast "$from to $slice" $from "$slice bc_*" {
      set pins [slice_pins $slice bc_*]
      list [llength $pins] [list -from [station top $from] -through $pins]
    }
  }

  # Status return
  dict for {slice column} $slice_columns {
    set to [expr {$column < 2 ? "near_status" : "hub_status"}]
    segment status "$slice to $to" "$slice st_valid, st_status" $to {
      set pins [slice_pins $slice {st_valid st_status*}]
      list [llength $pins] [list -from [station $slice status_port] -through $pins -to [station top $to]]
    }
  }
  segment status "near_status to hub_status" near_status hub_status {
    set to [station top hub_status]
    list [llength $to] [list -from [station top near_status] -to $to]
  }
  segment status "hub_status to queue" hub_status queue {
    set from [station top hub_status]
    list [llength $from] [list -from $from -to [station top queue]]
  }

  # Drain links and feedthroughs
  dict for {link route} $drain_links {
    lassign $route sender through
    if {$through eq ""} {
      segment drain "link $link, $sender to hub" "$sender drn_*" receive_$link {
        set pins [slice_pins $sender {drn_valid drn_last drn_data*}]
        list [llength $pins] [list -from [station $sender drain_port] -through $pins -to [station top receive_$link]]
      }
      segment drain "link $link, hub ready to $sender" receive_$link "$sender drn_ready" {
        set pins [slice_pins $sender drn_ready]
        list [llength $pins] [list -from [station top receive_$link] -through $pins -to [station $sender drain_port]]
      }
      continue
    }
    segment drain "link $link, $sender to $through" "$sender drn_*" "$through fti_*" {
      set pins [slice_pins $sender {drn_valid drn_last drn_data*}]
      list [llength $pins] [list -from [station $sender drain_port] -through $pins -to [station $through feedthrough]]
    }
    segment drain "link $link, $through ready to $sender" "$through fti_ready" "$sender drn_ready" {
      set pins [slice_pins $through fti_ready]
      list [llength $pins] [list -from [station $through feedthrough] -through $pins -to [station $sender drain_port]]
    }
    segment drain "link $link, $through feedthrough to hub" "$through fto_*" receive_$link {
      set pins [slice_pins $through {fto_valid fto_last fto_data*}]
      list [llength $pins] [list -from [station $through feedthrough] -through $pins -to [station top receive_$link]]
    }
    segment drain "link $link, hub ready to $through feedthrough" receive_$link "$through fto_ready" {
      set pins [slice_pins $through fto_ready]
      list [llength $pins] [list -from [station top receive_$link] -through $pins -to [station $through feedthrough]]
    }
  }

  # Report stream
  foreach {from to label} {
    report_hub     report_channel "hub to channel station"
    report_channel report_hub     "channel station ready to hub"
    report_channel report_west    "channel to west station"
    report_west    report_channel "west station ready to channel"
  } {
    segment report $label $from $to {
      set to_cells [station top $to]
      list [llength $to_cells] [list -from [station top $from] -to $to_cells]
    }
  }
  segment report "west station to ports" report_west "rpt_* outputs" {
    set ports [port_list {rpt_tvalid rpt_tdata* rpt_tkeep* rpt_tuser* rpt_tlast}]
    list [llength $ports] [list -from [station top report_west] -to $ports]
  }
  segment report "rpt_tready to west station" rpt_tready report_west {
    set ports [port_list rpt_tready]
    list [llength $ports] [list -from $ports -to [station top report_west]]
  }

  # Control bus
  dict for {slice column} $slice_columns {
    segment control "control to $slice" control "$slice ctl_*" {
      set pins [slice_pins $slice {ctl_valid ctl_write ctl_addr* ctl_wdata*}]
      list [llength $pins] [list -from [station top control] -through $pins]
    }
    segment control "$slice read data to hub" "$slice ctl_rdata" read_return {
      set pins [slice_pins $slice ctl_rdata*]
      list [llength $pins] [list -from [station $slice read_port] -through $pins -to [station top read_return]]
    }
    segment control "$slice active to hub" "$slice st_active" active_return {
      set pins [slice_pins $slice st_active]
      list [llength $pins] [list -from [station $slice active_port] -through $pins -to [station top active_return]]
    }
  }

  # Slice resets
  dict for {slice column} $slice_columns {
    set index [string range $slice end end]
    segment reset "core_reset to $slice register" core_reset reset_$index {
      set to [station top reset_$index]
      list [llength $to] [list -from [station top core_reset] -to $to]
    }
    segment reset "register to $slice" reset_$index "$slice rst_n, cfg_rst_n" {
      set pins [slice_pins $slice {rst_n cfg_rst_n}]
      list [llength $pins] [list -from [station top reset_$index] -through $pins]
    }
  }
  segment reset "hub_reset to its loads" hub_reset loads {
    set from [station top hub_reset]
    list [llength $from] [list -from $from]
  }
  segment reset "report_reset to its loads" report_reset loads {
    set from [station top report_reset]
    list [llength $from] [list -from $from]
  }

  # Scan hops, timed in shift only
  if {$mode eq "shift"} {
    segment scan "scan_in ports" "scan_in*" "top registers" {
      set ports [port_list scan_in*]
      list [llength $ports] [list -from $ports]
    }
    set first [lindex $scan_order 0]
    segment scan "top to $first" top "$first scan_in" {
      set pins [slice_pins $first scan_in*]
      list [llength $pins] [list -through $pins]
    }

    # The chains link slice pins net to net, and OpenSTA finds no path for two
    # -through lists on one net, so the hop is timed into the next slice and
    # its start is checked instead
    foreach from [lrange $scan_order 0 end-1] to [lrange $scan_order 1 end] {
      segment scan "$from to $to" "$from scan_out" "$to scan_in" {
        set pins [slice_pins $to scan_in*]
        slice_pins $from scan_out*
        list [llength $pins] [list -through $pins] $from
      }
    }
    set last [lindex $scan_order end]
    segment scan "$last to top" "$last scan_out" top {
      set pins [slice_pins $last scan_out*]
      list [llength $pins] [list -through $pins]
    }
    segment scan "scan_out ports" "top registers" "scan_out*" {
      set ports [port_list scan_out*]
      list [llength $ports] [list -to $ports]
    }
  }

  report_level_skew

  set file [open $segments_file w]
  puts $file "# flat timing $mode $corner"
  puts $file "# top netlist\t$::top_netlist"
  puts $file "# slice netlist\t$::slice_netlist"
  puts $file "# top SPEF\t[expr {$::parasitics ? $::top_spef : "not read"}]"
  puts $file "# slice SPEF\t[expr {$::parasitics ? $::slice_spef : "not read"}]"
  puts $file [join {bus segment from to signals setup_ps hold_ps endpoint} \t]
  foreach row $::segment_rows {
    puts $file $row
  }
  puts $file "# end [llength $::segment_rows] segments"
  close $file
  note [format "%-16s %d rows in %s" segments [llength $::segment_rows] $segments_file]
}

# Clock skew between the levels: the mean late and early latency of each
# slice's registers less that of the top's port registers
proc report_level_skew {} {
  global slices
  sta::worst_slack_cmd max
  set port_cells {}
  if {![catch {station top port} cells]} {
    foreach cell $cells {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set scope [lindex [split $name /] 0]
    if {$scope ni $slices} {
      if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
        continue
      }
      set scope port
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "rise"} {
          dict lappend sums $scope,$side $time
        }
      }
    }
  }
  set means {}
  set counts {}
  foreach key [dict keys $sums] {
    set times [dict get $sums $key]
    dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set counts $key [llength $times]
  }
  set ::level_means $means
  foreach slice $slices {
    set label "port to $slice"
    if {![dict exists $means port,max] || ![dict exists $means port,min]} {
      segment_line clock $label port "$slice registers" - FAIL FAIL "no clk arrival at the top's port registers"
      fail "clock $label: no clk arrival at the top's port registers"
      continue
    }
    if {![dict exists $means $slice,max] || ![dict exists $means $slice,min]} {
      segment_line clock $label port "$slice registers" - FAIL FAIL "no clk arrival at the registers of $slice"
      fail "clock $label: no clk arrival at the registers of $slice"
      continue
    }
    set late  [expr {[dict get $means $slice,max] - [dict get $means port,max]}]
    set early [expr {[dict get $means $slice,min] - [dict get $means port,min]}]
    segment_line clock $label port "$slice registers" [dict get $counts $slice,max] [ps $late] [ps $early] \
      [format "late %s against %s, early %s against %s" [ps [dict get $means $slice,max]] \
        [ps [dict get $means port,max]] [ps [dict get $means $slice,min]] [ps [dict get $means port,min]]]
  }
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
#
# Every minimum delay of the slice is 0, so the hold slack splits at the pin
# without a budget. An input's outside part is its earliest arrival after
# the mean and the inside part the rest. An output's inside part is its
# earliest arrival after the mean and the hold uncertainty.
set setup_uncertainty 32e-12
set hold_uncertainty  8e-12

# The mean of a slice is midway between its early and late mean, as the
# skew pass above found them, or from a pass of its own
proc slice_mean_arrivals {} {
  global slices
  if {[info exists ::level_means]} {
    set means {}
    foreach slice $slices {
      if {![dict exists $::level_means $slice,max] || ![dict exists $::level_means $slice,min]} {
        fail "no clk register clock arrival found in $slice"
        continue
      }
      dict set means $slice [expr {([dict get $::level_means $slice,max] + [dict get $::level_means $slice,min]) / 2}]
    }
    return $means
  }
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

# {outside room outside_hold inside_hold} of one slice pin in seconds, or
# nothing without a timed path
proc pin_budget {pin slice mean} {
  global setup_uncertainty hold_uncertainty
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
    set vertex   [lindex [$leaf vertices] 0]
    set latest   [sta::vertex_worst_arrival_path $vertex max]
    set tightest [sta::vertex_worst_slack_path $vertex max]
    set earliest [sta::vertex_worst_arrival_path $vertex min]
    set closest  [sta::vertex_worst_slack_path $vertex min]
    if {"NULL" in [list $latest $tightest $earliest $closest]} {
      continue
    }

    # A vertex that no path reaches keeps an infinite time
    set arrival       [$latest arrival]
    set required      [$tightest required]
    set early         [$earliest arrival]
    set hold_required [$closest required]
    if {abs($arrival) > 1e-6 || abs($required) > 1e-6 || abs($early) > 1e-6 || abs($hold_required) > 1e-6} {
      continue
    }
    if {$input} {
      set budget [list [expr {$arrival - $mean}] [expr {$required - $mean}] \
                       [expr {$early - $mean}] [expr {$mean - $hold_required}]]
    } else {
      set budget [list [expr {$period + $mean - $setup_uncertainty - $required}] \
                       [expr {$period + $mean - $setup_uncertainty - $arrival}] \
                       [expr {$mean + $hold_uncertainty - $hold_required}] \
                       [expr {$early - $mean - $hold_uncertainty}]]
    }
    if {![llength $found]} {
      set found $budget
    } else {
      set found [list [expr {max([lindex $found 0], [lindex $budget 0])}] \
                      [expr {min([lindex $found 1], [lindex $budget 1])}] \
                      [expr {min([lindex $found 2], [lindex $budget 2])}] \
                      [expr {min([lindex $found 3], [lindex $budget 3])}]]
    }
  }
  $pins finish
  return $found
}

proc share {seconds} {
  set period [[sta::find_clock clk] period]
  return [format "%s (%.1f%%)" [ps $seconds] [expr {100.0 * $seconds / $period}]]
}

proc report_budgets {budgets_file} {
  global slices mode corner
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
  if {$mode eq "shift"} {
    lappend groups scan_in in {scan_in* scan_en test_mode} scan_out out {scan_out*}
  }
  set means [slice_mean_arrivals]
  sta::find_requireds
  set period [[sta::find_clock clk] period]
  set rows {}
  note ""
  note "Slice port budgets, worst over the slices, ps and share of the period"
  note [format "  %-10s %-4s %5s %18s %18s %10s %10s  %s" group dir pins outside room "hold out" "hold in" \
          "pin of the worst outside share"]
  foreach {group direction patterns} $groups {
    set worst {}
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
          if {![llength $worst]} {
            set worst $budget
            set where [get_full_name $pin]
            continue
          }
          if {[lindex $budget 0] > [lindex $worst 0]} {
            set where [get_full_name $pin]
          }
          set worst [list [expr {max([lindex $worst 0], [lindex $budget 0])}] \
                          [expr {min([lindex $worst 1], [lindex $budget 1])}] \
                          [expr {min([lindex $worst 2], [lindex $budget 2])}] \
                          [expr {min([lindex $worst 3], [lindex $budget 3])}]]
        }
      }
    }
    if {!$counted} {
      fail "no timed pin in slice port group $group"
      note [format "  %-10s %-4s %5s" $group $direction "none"]
      lappend rows [join [list $group $direction $patterns 0 FAIL FAIL FAIL FAIL "no timed pin"] \t]
      continue
    }
    lassign $worst outside room outside_hold inside_hold
    note [format "  %-10s %-4s %5d %18s %18s %10s %10s  %s" $group $direction $counted [share $outside] [share $room] \
            [ps $outside_hold] [ps $inside_hold] $where]
    lappend rows [join [list $group $direction $patterns $counted [ps $outside] [ps $room] \
                    [ps $outside_hold] [ps $inside_hold] $where] \t]
  }

  set file [open $budgets_file w]
  puts $file "# flat timing $mode $corner"
  puts $file "# period_ps\t[ps $period]"
  puts $file [join {group direction ports pins outside_ps room_ps hold_outside_ps hold_inside_ps worst_pin} \t]
  foreach row $rows {
    puts $file $row
  }
  puts $file "# end [llength $rows] groups"
  close $file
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
    index_stations
    report_bus_segments [file rootname $report_file].segments.tsv
    elapsed "bus segments"
    report_budgets [file rootname $report_file].budgets.tsv
    elapsed budgets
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
