# ----------------------------------------------------------------------------
# bus_stations.tcl - station registers of the top's buses
# ----------------------------------------------------------------------------

# Patterns match register names with their escapes removed. Top stations are
# matched against the top's own registers, slice stations against the
# registers of one slice, by name below the slice instance. The broadcast,
# status and reset stations are those that the top's placement reports.

# ============================================================================
# Top stations
# ============================================================================
set top_stations {
  launch          {u_broadcast.near_* u_broadcast.launch_valid*}
  hub_broadcast   {u_broadcast.far_* u_broadcast.hub_valid*}
  near_status     {u_ack/near_valid_q* u_ack/near_status_q*}
  hub_status      {u_ack/status_valid_q* u_ack/status_q*}
  queue           {u_ack/done_q* u_ack/status_entry*}
  control         {u_control/ctl_valid* u_control/ctl_write* u_control/ctl_addr* u_control/ctl_wdata*}
  read_return     {u_control/return_q*}
  active_return   {u_control/session_active*}
  report_hub      {u_drain_merge/u_hub_station.*}
  report_channel  {u_drain_merge/u_channel_station.*}
  report_west     {u_drain_merge/u_west_station.*}
  core_reset      {core_rst_n* core_cfg_rst_n*}
  hub_reset       {hub_rst_n*}
  report_reset    {report_rst_n*}
  port            {u_intake.command_q* u_intake.command_valid_q* u_intake.ready_q* u_ack/ack_*
                   u_drain_merge/u_west_station.*}
}

# One receive buffer for each drain link and one reset pair for each slice
for {set index 0} {$index < 8} {incr index} {
  lappend top_stations receive_$index [list "u_drain_merge/g_link\\\[$index\\\].u_receive.*"]
  lappend top_stations reset_$index   [list "g_slice_reset\\\[$index\\\].*"]
}

# ============================================================================
# Slice stations
# ============================================================================
set slice_stations {
  drain_port   {u_drain_station.*}
  feedthrough  {u_feedthrough.*}
  status_port  {u_input.st_valid* u_input.st_status*}
  active_port  {u_input.st_active*}
  read_port    {u_regs.ctl_rdata*}
}

# ============================================================================
# Slice columns, links and scan order
# ============================================================================
set slice_columns {
  u_slice_0 0  u_slice_1 1  u_slice_2 2  u_slice_3 3
  u_slice_4 0  u_slice_5 1  u_slice_6 2  u_slice_7 3
}

# Link n carries session n. Columns 0 and 3 send through the feedthrough of
# the next slice towards the hub: {sender feedthrough}
set drain_links {
  0 {u_slice_0 u_slice_1}  1 {u_slice_1 {}}  2 {u_slice_2 {}}  3 {u_slice_3 u_slice_2}
  4 {u_slice_4 u_slice_5}  5 {u_slice_5 {}}  6 {u_slice_6 {}}  7 {u_slice_7 u_slice_6}
}

set scan_order {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_7 u_slice_6 u_slice_5 u_slice_4}
