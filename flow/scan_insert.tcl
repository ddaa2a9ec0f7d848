# ----------------------------------------------------------------------------
# scan_insert.tcl - scan flops and clock-gate test enables
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

# ============================================================================
# Scan flops
# ============================================================================
# ASAP7 has no scan twin of its Q flops and OpenROAD no scan_replace for it,
# so each DFFHQN is rebuilt as the SDFH of the same drive. SI stays open
# until the chains are stitched after global placement.
set swap {}
foreach {plain scan} $scan_flop_swap {
  dict set swap ${plain}_ASAP7_75t_R [$db findMaster ${scan}_ASAP7_75t_R]
}
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swap $master_name]} {
    if {[regexp {^DFF} $master_name]} {
      incr plain_left
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $swap $master_name] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}

# ============================================================================
# Clock-gate test enables
# ============================================================================
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL"} {
    dict set tie_nets [$old_net getName] $old_net
    $test_enable disconnect
  }
  $test_enable connect $scan_en_net
  incr gates
}

# Tie cells left without loads
set ties_removed 0
dict for {name net} $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}

set report [open $build_dir/reports/3_scan.rpt w]
puts $report "scan flops        $swapped"
puts $report "non-scan flops    $plain_left"
puts $report "clock gates       $gates"
puts $report "tie cells removed $ties_removed"
close $report
puts "Swapped $swapped flops, $plain_left left without scan, $gates clock gates on scan_en"

write_db $build_dir/3_scan.odb
