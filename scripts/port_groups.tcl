# Port groups of the top

set port_groups {
  pt_inputs   {-from {pt_tvalid pt_tdata[*] pt_tlast}}
  pt_tready   {-to {pt_tready}}
  vx_tready   {-from {vx_tready}}
  vx_outputs  {-to {vx_tvalid vx_tdata[*] vx_tuser[*] vx_tlast}}
  reg_inputs  {-from {reg_req reg_we reg_addr[*] reg_wdata[*]}}
  reg_outputs {-to {reg_ack reg_rdata[*]}}
}

# Return the worst slack from or to the ports of a group, on the max or min side
proc port_group_slack {group side} {
  global port_groups
  lassign [dict get $port_groups $group] option names
  set worst ""
  foreach path [find_timing_paths -path_delay $side $option [get_ports $names] -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "ports: no timed $side path $option the group $group"
  }
  return $worst
}
