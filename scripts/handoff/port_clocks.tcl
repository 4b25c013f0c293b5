# every data port with the clock that its budget counts from; the resets
# are bounded from the pin and are not compared
proc port_clocks {} {
  set found {}
  foreach port [lsort [lmap item [all_inputs] {get_full_name $item}]] {
    if {$port in {clk ctrl_clk rst_n ctrl_rst_n}} {
      continue
    }
    dict set found $port input
  }
  foreach port [lsort [lmap item [all_outputs] {get_full_name $item}]] {
    dict set found $port output
  }
  set clocked {}
  dict for {port direction} $found {
    set clock clk
    if {[string match axi_* $port] || $port in {{scan_in[39]} {scan_out[39]}}} {
      set clock ctrl_clk
    }
    lappend clocked [list $port $direction $clock]
  }
  return $clocked
}

# Every data port gets a delay of 0 from its clock's edge at the clock pin,
# and the clocks no uncertainty, so that the routed block and its model are
# timed the same way.
proc constrain_ports {ports} {
  foreach entry $ports {
    lassign $entry port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
  # ctrl_rst_n also drives axi_bvalid and axi_rvalid through a gate. It
  # starts at the pin in both sessions, so that those outputs are compared
  # with that arc, while its own checks stay the synchronizer's.
  set_input_delay 0 -clock [get_clocks ctrl_clk] [get_ports ctrl_rst_n]
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach other [all_clocks] {
      set_clock_uncertainty -from $clock -to $other 0
    }
  }
}

# worst setup and hold slack of the paths from or to each port
proc port_slacks {ports path} {
  set out [open $path w]
  puts $out "port\tdirection\tclock\tsetup_ps\thold_ps"
  foreach entry $ports {
    lassign $entry port direction clock
    set slacks {}
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
      }
      if {[llength $ends]} {
        lappend slacks [format %.2f [get_property [lindex $ends 0] slack]]
      } else {
        lappend slacks none
      }
    }
    puts $out [join [list $port $direction $clock {*}$slacks] "\t"]
  }
  close $out
}
