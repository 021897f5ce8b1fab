# Scan port timing for the shift mode and the flow

# Scan insertion places each chain within one clock domain and chooses which, so each scan port takes the clock of
# the flop it reaches. A port of a chain that is not stitched yet reaches no flop and is left out.
proc scan_port_clock {port pins domains} {
  set clocks {}
  foreach pin $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $domains $register]} {
      lappend clocks [dict get $domains $register]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    error "[get_full_name $port] reaches flops of [join $clocks {, }]"
  }
  return $clocks
}

proc scan_port_delays {max_delay} {
  set scan_domain {}
  foreach clock {core_clk rxa_clk rxb_clk ring_clk} {
    foreach register [all_registers -clock $clock -cells] {
      dict set scan_domain [get_full_name $register] $clock
    }
  }

  foreach port [get_ports scan_in*] {
    set clock [scan_port_clock $port [get_fanout -from $port -endpoints_only -flat] $scan_domain]
    if {$clock ne ""} {
      set outside [at_mean_arrival $clock]
      set_input_delay {*}$outside -max $max_delay $port
      set_input_delay {*}$outside -min 0 $port
    }
  }

  foreach port [get_ports scan_out*] {
    set clock [scan_port_clock $port [get_fanin -to $port -startpoints_only -flat] $scan_domain]
    if {$clock ne ""} {
      set outside [at_mean_arrival $clock]
      set_output_delay {*}$outside -max $max_delay $port
      set_output_delay {*}$outside -min 0 $port
    }
  }
}
