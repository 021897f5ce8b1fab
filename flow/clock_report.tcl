# Clock latency by region and corner, and skew

# The latency of a register's rising clock edge at one corner, earliest or latest, in ps
proc sink_latency {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $corner} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Region of a register: the clock gate or tap it hangs below, or the clock port
proc clock_region {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers and macro clock pins by region
proc clock_regions {} {
  set regions {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict lappend regions [clock_region $iterm] $pin
  }
  return $regions
}

proc report_clock_regions {file} {
  set names {
    u_gate_lane_a/u_cell {core_clk lane A}
    u_gate_lane_b/u_cell {core_clk lane B}
    u_gate_config/u_cell {core_clk config}
    clock_tap_west {core_clk ungated west}
    clock_tap_centre {core_clk ungated centre}
    clock_tap_east {core_clk ungated east}
  }
  set report [open $file w]
  puts $report [format "%-28s %7s %-6s %8s %8s %8s" Region Sinks Corner Min Max Spread]
  set domain {}
  dict for {region pins} [clock_regions] {
    set label [expr {[dict exists $names $region] ? [dict get $names $region] : $region}]
    foreach corner $::env(CORNERS) {
      set early {}
      set late {}
      foreach pin $pins {
        set value [sink_latency $pin $corner min]
        if {$value ne ""} {
          lappend early $value
          lappend late [sink_latency $pin $corner max]
        }
      }
      if {[llength $early] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$early]
      set high [tcl::mathfunc::max {*}$late]
      puts $report [format "%-28s %7d %-6s %8.1f %8.1f %8.1f" $label [llength $pins] $corner $low $high [expr {$high - $low}]]
      if {[string match core_clk* $label]} {
        dict lappend domain $corner $low $high
      }
    }
  }
  dict for {corner values} $domain {
    puts $report [format "core_clk domain at %s: latency %.1f to %.1f ps, spread %.1f ps" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  close $report
  puts [exec cat $file]
}
