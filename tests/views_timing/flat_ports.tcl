# Flat timing of the block's ports at one corner, and the port constraints for the two-instance top

source [file join [file dirname [info script]] .. .. scripts timing_session.tcl]
require_env {VIEWS_ODB VIEWS_CORNER VIEWS_OUT FLOW_HOME}
set corner $::env(VIEWS_CORNER)
set spef_folder [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
set allow_estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
set work [file dirname $::env(VIEWS_OUT)]

read_corner_libraries $corner
read_db [require_file $::env(VIEWS_ODB)]
set parasitics [load_parasitics $corner $spef_folder $allow_estimate $work]
read_functional_constraints
sta::worst_slack_cmd max

set stream [open $::env(VIEWS_OUT) w]
puts $stream "# Written by tests/views_timing/flat_ports.tcl"
puts $stream [join [list database $::env(VIEWS_ODB)] \t]
puts $stream [join [list parasitics $parasitics] \t]
puts $stream [join [list corner $corner] \t]

# Port constraints as read, from the constraints written back
set sdc $work/flat_$corner.sdc
write_sdc -no_timestamp $sdc
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set number {(-?[0-9.]+)}
set port {\[get_ports \{([^\}]+)\}\]}
set constrained {}
foreach line $lines {
  if {[regexp "^create_clock -name (\\S+) -period $number $port\$" $line -> clock period source]} {
    puts $stream [join [list clock $clock $period $source] \t]
  } elseif {[regexp "^set_clock_uncertainty -(setup|hold) $number (\\S+)\$" $line -> side value clock]} {
    puts $stream [join [list uncertainty $clock $side $value] \t]
  } elseif {[regexp "^set_(input|output)_delay $number -clock \\\[get_clocks \\{(\\S+)\\}\\\] -(min|max) -add_delay -reference_pin \\S+ \\S+ $port\$" \
               $line -> direction value clock side name]} {
    puts $stream [join [list delay $name $direction $clock $side $value] \t]
    dict set constrained $name $direction
  } elseif {[regexp "^set_driving_cell -lib_cell (\\S+) -pin \\{(\\S+)\\} .* $port\$" $line -> cell pin name]} {
    puts $stream [join [list driver $name $cell $pin] \t]
  } elseif {[regexp "^set_load -pin_load $number $port\$" $line -> value name]} {
    puts $stream [join [list load $name $value] \t]
  } elseif {[regexp "^set_case_analysis (\\S+) $port\$" $line -> value name]} {
    puts $stream [join [list case $name $value] \t]
  } elseif {[regexp "^set_timing_derate -(early|late) $number\$" $line -> side value]} {
    puts $stream [join [list derate $side $value] \t]
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    utl::error FLW 1120 "Unparsed port delay in $sdc: $line"
  }
}
if {[dict size $constrained] == 0} {
  utl::error FLW 1121 "No port delay in $sdc."
}

# Rising clock arrival at a pin, earliest (min) or latest (max), in ps
proc clock_arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    utl::error FLW 1122 "No $clock arrival at [get_full_name $pin]."
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Latency of the reference registers that the port budgets count from
foreach name [array names ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  set reference $::clock_arrival::chosen($name)
  foreach {side label} {min early max late} {
    puts $stream [join [list latency $clock $label [format %.3f [clock_arrival $reference $clock $side]] \
      [get_full_name $reference]] \t]
  }
}

# Worst slack of every constrained port, setup and hold. For an input, the data delay inside the block and
# the capture clock's latency come with it, the delays that the model's setup and hold values hold without
# their derates.
dict for {name direction} $constrained {
  foreach {side check} {max setup min hold} {
    set ends [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $name] -path_delay $side -sort_by_slack] \
                                         : [find_timing_paths -to [get_ports $name] -path_delay $side -sort_by_slack]}]
    if {[llength $ends] == 0} {
      puts $stream [join [list slack $name $check none - - -] \t]
      continue
    }
    set end [lindex $ends 0]
    set start [[$end path] start_path]
    if {$direction eq "input"} {
      set other [get_full_name [$end pin]]
      set data [format %.3f [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]]
      set latency [format %.3f [expr {[$end target_clk_delay] * 1e12}]]
    } else {
      set other [get_full_name [$start pin]]
      set data -
      set latency -
    }
    puts $stream [join [list slack $name $check [format %.3f [expr {[$end slack] * 1e12}]] $other $data $latency] \t]
  }
}
close $stream
utl::info FLW 1123 "Flat port timing at $corner written to $::env(VIEWS_OUT)."
