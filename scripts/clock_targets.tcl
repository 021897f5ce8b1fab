# Clock latency by region at one corner, and the core_clk targets at the slow corner

set maximum_latency 350.0
set maximum_spread 80.0
set clocks {core_clk rxa_clk rxb_clk ring_clk}
set project [file normalize [file join [file dirname [info script]] ..]]

proc require_file {path} {
  if {![file isfile $path]} {
    utl::error FLW 951 "Missing file $path."
  }
  return $path
}

# Settings
foreach name {CHECK_ODB CHECK_CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set."
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  utl::error FLW 950 "CHECK_CORNER is $corner, expected slow or fast."
}
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$project/build/checks/clock_targets"}]
file mkdir $work

# Liberty of one corner, in the releases the platform configuration names
source [require_file $platform/liberty_suppressions.tcl]
define_corners $corner
set liberty_folder $platform/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} $releases {
    read_liberty -corner $corner [require_file $liberty_folder/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty -corner $corner [require_file $liberty_folder/$macro.lib]
}

# Design and constraints
read_db [require_file $::env(CHECK_ODB)]
# The constraints hold the test controls by case analysis only outside the flow
unset -nocomplain ::env(SCRIPTS_DIR)
read_sdc [require_file $project/constraints/func.sdc]
set_propagated_clock [all_clocks]

# Parasitics
set ::env(PLATFORM_DIR) $platform
source [require_file $project/flow/layer_rc.tcl]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [require_file $::env(CHECK_SPEF)]
  set parasitics "from $::env(CHECK_SPEF)"
} elseif {[grt::have_detailed_routes]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [require_file $platform/rcx_patterns.rules]
  write_spef $work/$corner.spef
  read_spef $work/$corner.spef
  set parasitics "extracted from the routing"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
source [require_file $project/flow/clock_report.tcl]
sta::worst_slack_cmd max

# Clock ports
set clock_of_port {}
foreach clock $clocks {
  set found [get_clocks -quiet $clock]
  if {[llength $found] == 0} {
    utl::error FLW 952 "No clock $clock in constraints/func.sdc."
  }
  foreach source [get_property $found sources] {
    dict set clock_of_port [get_full_name $source] $clock
  }
}

# Sinks by region
# STA counts a macro clock pin as a register clock only when it launches an output, so the write clocks of the
# register files are added here.
set regions [clock_regions]
set listed {}
dict for {region pins} $regions {
  foreach pin $pins {
    dict set listed [get_full_name $pin] 1
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input && is_clock==1"] {
    if {![dict exists $listed [get_full_name $pin]]} {
      dict lappend regions [clock_region [sta::sta_to_db_pin $pin]] $pin
    }
  }
}
if {[dict exists $regions ""]} {
  set untraced [dict get $regions ""]
  utl::error FLW 953 [format "%d clock pins, %s first, trace back to no gate, tap or port." \
    [llength $untraced] [get_full_name [lindex $untraced 0]]]
}

# Clock input of a gate or tap
proc region_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Timing pin where a region starts, at the gate or tap input or at the port
proc region_root {region} {
  set inst [[ord::get_db_block] findInst $region]
  if {$inst eq "NULL"} {
    set pin [sta::find_pin $region]
  } else {
    set pin [sta::find_pin $region/[[[region_input $inst] getMTerm] getName]]
  }
  if {$pin eq "NULL"} {
    utl::error FLW 953 "No timing pin where the clock region $region starts."
  }
  return $pin
}

# Clock port above a region, through the gates and taps on the way
proc region_port {region} {
  set block [ord::get_db_block]
  while {[set inst [$block findInst $region]] ne "NULL"} {
    set region [clock_region [region_input $inst]]
  }
  return $region
}

proc late_latency {pin} {
  set value [sink_latency $pin $::corner max]
  if {$value eq ""} {
    utl::error FLW 954 "No clock arrival at [get_full_name $pin] at the $::corner corner."
  }
  return $value
}

set clock_of_region {}
foreach region [lsort [dict keys $regions]] {
  set port [region_port $region]
  if {![dict exists $clock_of_port $port]} {
    utl::error FLW 953 "The clock region $region hangs below $port, which carries none of $clocks."
  }
  dict set clock_of_region $region [dict get $clock_of_port $port]
}

# Latency by region and clock
set format "%-9s %-28s %6s %7s %7s %7s %7s %7s"
set lines [list "Late clock latency at the $corner corner ($process), SDC derates included, in ps" \
  "Database $::env(CHECK_ODB), parasitics $parasitics" "" [format $format Clock Region Sinks Root Min Mean Max Spread]]
set sinks_of {}
foreach clock $clocks {
  set latencies {}
  dict for {region region_clock} $clock_of_region {
    if {$region_clock ne $clock} {
      continue
    }
    set pins [dict get $regions $region]
    set values [lmap pin $pins {late_latency $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format $format $clock $region [llength $pins] [format %.1f [late_latency [region_root $region]]] \
      [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
    foreach pin $pins value $values {
      lappend latencies [list $value [get_full_name $pin]]
    }
  }
  if {[llength $latencies] == 0} {
    utl::error FLW 952 "No sink of $clock in $::env(CHECK_ODB)."
  }
  set latencies [lsort -real -index 0 $latencies]
  dict set sinks_of $clock $latencies
  set low [lindex $latencies 0 0]
  set high [lindex $latencies end 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
  lappend lines [format $format $clock "all sinks" [llength $latencies] "" [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# core_clk targets
set latencies [dict get $sinks_of core_clk]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set spread [expr {$latest - $earliest}]
lappend lines "" [format "core_clk latest sink %.1f ps, spread %.1f ps at the %s corner; limits %.0f ps and %.0f ps at the slow corner." \
  $latest $spread $corner $maximum_latency $maximum_spread]
set report [open $work/$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$corner ne "slow"} {
  puts "The core_clk targets apply at the slow corner, so the $corner corner gives figures only."
} else {
  set missed 0
  if {$latest > $maximum_latency} {
    set late_sinks [llength [lmap entry $latencies {expr {[lindex $entry 0] > $maximum_latency ? 1 : [continue]}}]]
    utl::warn FLW 955 [format "%d of %d core_clk sinks are later than %.0f ps, the latest %s at %.1f ps." \
      $late_sinks [llength $latencies] $maximum_latency $latest_pin $latest]
    incr missed
  }
  if {$spread > $maximum_spread} {
    utl::warn FLW 956 [format "core_clk spread %.1f ps from %s at %.1f ps to %s at %.1f ps, above %.0f ps." \
      $spread $earliest_pin $earliest $latest_pin $latest $maximum_spread]
    incr missed
  }
  if {$missed > 0} {
    utl::error FLW 957 "$missed of 2 core_clk targets missed at the slow corner, on $::env(CHECK_ODB)."
  }
  puts [format "PASS: core_clk latest sink %.1f ps, spread %.1f ps at the slow corner." $latest $spread]
}
