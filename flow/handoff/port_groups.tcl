# Port groups of the top in functional mode, and the worst slacks of each port

set port_groups {
  in  hit       {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}
  in  crossing  {crossing_number[*]}
  in  seg_ready {seg_ready}
  in  axi_in    {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                 s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  in  test_in   {scan_en scan_in[*]}
  out hit_ready {hit0_ready hit1_ready}
  out seg_out   {seg_valid seg_data[*]}
  out axi_phase {axi_phase}
  out axi_out   {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                 s_axi_rdata[*] s_axi_rresp[*] irq}
  out scan_out  {scan_out[*]}
}

# Worst slack of the paths from (in) or to (out) one port, or none
proc port_slack {direction port delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $side $port -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line a port and check, so that a port that is not the worst of its
# group is compared too. The group's worst slack is the least of its lines.
proc write_port_slacks {channel {kind port}} {
  foreach {direction group patterns} $::port_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      error "port slacks: no ports in group $group"
    }
    foreach port $ports {
      foreach delay {max min} {
        set slack [port_slack $direction $port $delay]
        if {$slack ne "none"} {
          set slack [format %.4f $slack]
        }
        puts $channel "$kind $group [get_full_name $port] $delay $slack"
      }
    }
  }
}
