# Clock latency by region at one corner, written as a table for scripts/clock_regions.py

source [file join [file dirname [info script]] timing_session.tcl]
require_env {CLOCK_ODB CLOCK_CORNER CLOCK_OUT FLOW_HOME}
set corner $::env(CLOCK_CORNER)
set spef_folder [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set allow_estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"}]
set clocks {core_clk rxa_clk rxb_clk ring_clk}

read_corner_libraries $corner
read_db [require_file $::env(CLOCK_ODB)]
set parasitics [load_parasitics $corner $spef_folder $allow_estimate [file dirname $::env(CLOCK_OUT)]]
read_functional_constraints
sta::worst_slack_cmd max

# Late arrival of the rising clock edge at a pin, in ps
proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock] && $path_corner eq $::corner} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    utl::error FLW 1104 "No propagated rising clock edge at [get_full_name $pin] at $::corner."
  }
  return [tcl::mathfunc::max {*}$found]
}

proc timing_pin {iterm} {
  set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL"} {
    utl::error FLW 1105 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  return $pin
}

# Clock port, first regional gate and first tap above a clock pin, through buffers, inverters and gates
proc trace_clock {iterm} {
  set gate ""
  set tap ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate $tap]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $inst
      }
    } else {
      if {$tap eq "" && $gate eq "" && [string match clock_tap_* [$inst getName]]} {
        set tap $inst
      }
      set inputs [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  utl::error FLW 1106 "The clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] traces back to no clock port."
}

# Sinks: register clock pins and every macro clock input, the regional gates aside
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict set sinks [get_full_name $pin] $iterm
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [timing_pin $iterm]
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $iterm
    }
  }
}

# Regions: below a regional gate, or ungated below a tap or straight from the port
set names {
  u_gate_lane_a/u_cell {lane A gate}
  u_gate_lane_b/u_cell {lane B gate}
  u_gate_config/u_cell {configuration gate}
  u_gate_tap_a/u_cell {tap A gate}
  u_gate_fifo_a_write/u_cell {FIFO A write gate}
  u_gate_tap_b/u_cell {tap B gate}
  u_gate_fifo_b_write/u_cell {FIFO B write gate}
}
set regions {}
set roots {}
set inputs {}
set outputs {}
dict for {name iterm} $sinks {
  lassign [trace_clock $iterm] port gate tap
  if {$port ni $clocks} {
    utl::error FLW 1107 "The clock pin $name hangs below port $port, which carries none of $clocks."
  }
  if {$gate ne ""} {
    set gate_name [$gate getName]
    set region [expr {[dict exists $names $gate_name] ? [dict get $names $gate_name] : "$gate_name gate"}]
    dict set roots $port [timing_pin [$gate findITerm CLK]] 1
    dict set inputs $port $region [timing_pin [$gate findITerm CLK]]
    dict set outputs $port $region [timing_pin [$gate findITerm GCLK]]
  } else {
    set region ungated
    if {$tap ne ""} {
      dict set roots $port [timing_pin [$tap findITerm A]] 1
    }
  }
  dict lappend regions [list $port $region] $name
}

# One row a region, the trunk's loads as a region of their own
set stream [open $::env(CLOCK_OUT) w]
puts $stream "# Written by scripts/clock_regions.tcl"
puts $stream [join [list database $::env(CLOCK_ODB)] \t]
puts $stream [join [list parasitics $parasitics] \t]
puts $stream [join [list corner $corner] \t]
proc region_row {stream clock region pins gate_input gate_output} {
  set latencies [lsort -real -index 0 [lmap pin $pins {list [late_latency [sta::find_pin $pin]] $pin}]]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set gate [lmap pin [list $gate_input $gate_output] {expr {$pin eq "" ? "-" : [format %.2f [late_latency $pin]]}}]
  puts $stream [join [list region $clock $region [llength $pins] [format %.2f $earliest] [format %.2f $latest] \
    {*}$gate $earliest_pin $latest_pin] \t]
}
foreach clock $clocks {
  if {[dict exists $roots $clock]} {
    region_row $stream $clock trunk [lmap pin [dict keys [dict get $roots $clock]] {get_full_name $pin}] "" ""
  }
  set domain {}
  dict for {key pins} $regions {
    lassign $key port region
    if {$port ne $clock} {
      continue
    }
    set gated [dict exists $outputs $clock $region]
    region_row $stream $clock $region $pins [expr {$gated ? [dict get $inputs $clock $region] : ""}] \
      [expr {$gated ? [dict get $outputs $clock $region] : ""}]
    lappend domain {*}$pins
  }
  if {[llength $domain] == 0} {
    utl::error FLW 1108 "No sink of $clock in $::env(CLOCK_ODB)."
  }
  region_row $stream $clock "all sinks" $domain "" ""
}
close $stream
utl::info FLW 1109 "Clock regions at $corner written to $::env(CLOCK_OUT)."
