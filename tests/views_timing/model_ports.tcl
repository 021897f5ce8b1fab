# Two instances of the block's timing model, chained on the register ring as the chip carries them, timed at
# one corner with the block's port budgets counted from its clock pins

proc require_file {path} {
  if {![file isfile $path]} {
    error "Missing file $path."
  }
  return $path
}

foreach name {VIEWS_LIB VIEWS_CORNER VIEWS_FLAT VIEWS_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set."
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set work [file dirname $::env(VIEWS_OUT)]
set instances {u_first u_second}
# Each instance has pins of its own for its clocks, as the chip's clock spine and ring reach each of them
# separately, and for the links it taps. The resets and test controls are common.
set shared {core_rst_n ring_rst_n test_mode scan_en}
# Clocks that are one clock on the chip, with a source at each instance
set common_clocks {core_clk ring_clk}

# Flat timing and port constraints of the block
set flat {}
set channel [open [require_file $::env(VIEWS_FLAT)]]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    corner {
      if {[lindex $fields 1] ne $corner} {
        error "$::env(VIEWS_FLAT) holds corner [lindex $fields 1], not $corner."
      }
    }
    clock - uncertainty - delay - driver - load - case - derate {
      dict lappend flat [lindex $fields 0] [lrange $fields 1 end]
    }
    latency {
      lassign $fields - clock side value
      dict set latency $clock $side $value
    }
    database - parasitics - slack {}
    default {
      error "Unparsed line in $::env(VIEWS_FLAT): $line"
    }
  }
}
close $channel
foreach kind {clock delay driver load} {
  if {![dict exists $flat $kind]} {
    error "No $kind line in $::env(VIEWS_FLAT)."
  }
}

# Timing model and the kit's buffers for the port drivers
define_corners $corner
read_liberty [require_file $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
set before [get_libs *]
read_liberty [require_file $::env(VIEWS_LIB)]
set library [lmap library [get_libs *] {expr {$library in $before ? [continue] : $library}}]
set cell [$library find_liberty_cell blanding_atr]
if {$cell eq "NULL"} {
  error "$::env(VIEWS_LIB) has no cell blanding_atr."
}

# Ports of the model, buses with their range
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  # The model lists the supply pins as inputs
  if {$direction ni {input output} || [$port name] in {VDD VSS}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  dict set ports [$port name] [list $direction $range]
}
$iterator finish

# Top port of a block port of one instance, empty for the ring between the two
proc top_port {instance name} {
  set base [regsub {\[\d+\]$} $name {}]
  set bit [string range $name [string length $base] end]
  if {$base in $::shared} {
    return $name
  }
  if {$base eq "ring_in"} {
    return [expr {$instance eq "u_first" ? $name : ""}]
  }
  if {$base eq "ring_out"} {
    return [expr {$instance eq "u_second" ? $name : ""}]
  }
  return [string range $instance 2 end]_$base$bit
}

# Netlist
set declarations {}
set connections {}
dict for {name properties} $ports {
  lassign $properties direction range
  foreach instance $instances {
    set top [top_port $instance $name]
    if {$top eq ""} {
      dict lappend connections $instance ".${name}(ring_hop)"
      continue
    }
    dict set declarations $top "$direction $range $top;"
    dict lappend connections $instance ".${name}($top)"
  }
}
set netlist $work/pair_$corner.v
set stream [open $netlist w]
puts $stream "// Written by tests/views_timing/model_ports.tcl from [file tail $::env(VIEWS_LIB)]"
puts $stream "module blanding_atr_pair ([join [dict keys $declarations] {, }]);"
foreach declaration [dict values $declarations] {
  puts $stream "  [regsub -all {  +} $declaration { }]"
}
puts $stream "  wire [lindex [dict get $ports ring_out] 1] ring_hop;"
foreach instance $instances {
  puts $stream "  blanding_atr $instance ([join [dict get $connections $instance] {, }]);"
}
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design blanding_atr_pair

# Top ports of a block port pattern, with the instance each serves
proc top_ports {name} {
  set found {}
  foreach instance $::instances {
    set top [top_port $instance $name]
    if {$top ne "" && [llength [get_ports -quiet $top]] > 0} {
      lappend found $instance $top
    }
  }
  return $found
}

proc clock_of {instance clock} {
  return [expr {$clock in $::common_clocks ? $clock : "[string range $instance 2 end]_$clock"}]
}

# Clocks
foreach entry [dict get $flat clock] {
  lassign $entry clock period source
  if {$clock in $common_clocks} {
    create_clock -name $clock -period $period [get_ports [lmap instance $instances {top_port $instance $source}]]
    continue
  }
  foreach instance $instances {
    create_clock -name [clock_of $instance $clock] -period $period [get_ports [top_port $instance $source]]
  }
}
foreach entry [dict get $flat uncertainty] {
  lassign $entry clock side value
  foreach instance $instances {
    set_clock_uncertainty -$side $value [get_clocks [clock_of $instance $clock]]
  }
}
set_propagated_clock [all_clocks]

# Drivers, loads and case analysis
foreach entry [dict get $flat driver] {
  lassign $entry name cell pin
  foreach {instance top} [top_ports $name] {
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $top]
  }
}
foreach entry [dict get $flat load] {
  lassign $entry name value
  foreach {instance top} [top_ports $name] {
    set_load $value [get_ports $top]
  }
}
if {[dict exists $flat case]} {
  foreach entry [dict get $flat case] {
    lassign $entry name value
    foreach {instance top} [top_ports $name] {
      set_case_analysis $value [get_ports $top]
    }
  }
}

# The block's derates on every cell and net, the model among them. The model's delays are nominal, so its
# arcs from a clock to an output take the derates as the flat timing does. Its setup and hold values take none.
if {[dict exists $flat derate]} {
  foreach entry [dict get $flat derate] {
    lassign $entry side value
    set_timing_derate -$side $value
  }
}

# Port budgets, moved from the block's reference registers to its clock pins: an input arrives the reference
# register's latency after the clock edge at the top's clock port, and an output is required that much later.
# The top's clock ports have the drivers of the block's constraints, so the clock reaches each instance's pin
# about as it reaches the block's clock port in the flat timing.
set compared {}
foreach entry [dict get $flat delay] {
  lassign $entry name direction clock side value
  set reference [expr {$side eq "max" ? "late" : "early"}]
  if {![dict exists $latency $clock $reference]} {
    error "No $reference latency of $clock in $::env(VIEWS_FLAT)."
  }
  set shift [dict get $latency $clock $reference]
  set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
  foreach {instance top} [top_ports $name] {
    set_${direction}_delay -$side -add_delay $value -clock [get_clocks [clock_of $instance $clock]] [get_ports $top]
    dict set compared $instance $name [list $top $direction]
  }
}

# Worst slack at every constrained top port, and of each ring hop between the instances
set stream [open $::env(VIEWS_OUT) w]
puts $stream "# Written by tests/views_timing/model_ports.tcl"
puts $stream [join [list model $::env(VIEWS_LIB)] \t]
puts $stream [join [list corner $corner] \t]
proc worst {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.3f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
dict for {instance names} $compared {
  dict for {name properties} $names {
    lassign $properties top direction
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      puts $stream [join [list slack $instance $name $check [worst $side $end [get_ports $top]]] \t]
    }
  }
}
foreach pin [get_pins u_second/ring_in*] {
  set bit [regsub {^u_second/} [get_full_name $pin] {}]
  foreach {side check} {max setup min hold} {
    puts $stream [join [list hop $bit $check [worst $side -to $pin]] \t]
  }
}
close $stream
puts "Model port timing at $corner written to $::env(VIEWS_OUT)."
