# Read-back of a hand-off netlist, with its parasitics and constraints, in OpenSTA

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc expect {what found wanted} {
  if {$found != $wanted} {
    fail "$what: $found, expected $wanted"
  }
}

# Output of a command, with its warnings
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} result]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$code} {
    fail "$command: $result"
  }
  return $output
}

set expected {}
set channel [open [file join $::env(HANDOFF_WORK) expected.tsv]]
foreach line [split [string trim [read $channel]] \n] {
  dict set expected {*}[split $line \t]
}
close $channel

foreach library [dict get $expected slow_libraries] {
  read_liberty $library
}

# Netlist
set netlist $::env(HANDOFF_NETLIST)
set kind $::env(HANDOFF_NETLIST_KIND)
read_verilog $netlist
if {$kind eq "logic"} {
  captured {link_design -no_black_boxes blanding_atr}
} else {
  captured {link_design blanding_atr}
}
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]
set nets [llength [get_nets *]]
puts "$netlist: $instances instances, $ports ports, $nets nets"

set supply_ports [dict get $expected supply_ports]
switch $kind {
  logic {
    expect "instances in $netlist" $instances [dict get $expected logic_instances]
    expect "ports of $netlist" $ports [dict get $expected signal_ports]
  }
  physical - supply {
    expect "instances in $netlist" $instances [dict get $expected instances]
    set models {}
    foreach cell [get_cells *] {
      if {[$cell liberty_cell] eq "NULL"} {
        dict incr models [get_property $cell ref_name]
      }
    }
    expect "cells of $netlist without a timing model" [lsort [dict keys $models]] \
      [dict get $expected physical_masters]
    expect "instances of $netlist without a timing model" [tcl::mathop::+ 0 {*}[dict values $models]] \
      [dict get $expected physical_instances]
    set signal_ports [dict get $expected signal_ports]
    if {$kind eq "physical"} {
      expect "ports of $netlist" $ports $signal_ports
    } else {
      expect "ports of $netlist" $ports [expr {$signal_ports + [llength $supply_ports]}]
      # OpenSTA links no supply pins of cells with a timing model, so the connections are counted in the text.
      set channel [open $netlist]
      set text [read $channel]
      close $channel
      foreach supply $supply_ports {
        expect "instances with .$supply\($supply\) in $netlist" [regexp -all "\\.$supply\\($supply\\)" $text] $instances
      }
    }
  }
}

# Parasitics
# Only drivers of nets without a load (tie cells and macro outputs left open) may be left without parasitics.
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  set section ""
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section ne "" && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "report_parasitic_annotation names $name, which is no pin of $netlist"
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
      if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
      if {$loads > 0 || $section ne "unannotated"} {
        fail "$section driver $name of $loads loads after $::env(HANDOFF_SPEF)"
      }
      incr dangling
    }
  }
  foreach section {unannotated "partially unannotated"} {
    if {![dict exists $counts $section]} {
      fail "report_parasitic_annotation printed no count of $section drivers"
    }
  }
  expect "unannotated drivers listed" $dangling [dict get $counts unannotated]
  puts "$::env(HANDOFF_SPEF): every driver of $netlist with a load annotated, $dangling drivers without a load"
}

# Constraints
if {[info exists ::env(HANDOFF_SDC)]} {
  set output [captured [list read_sdc $::env(HANDOFF_SDC)]]
  if {[regexp -line {^Warning.*$} $output warning]} {
    fail "$::env(HANDOFF_SDC): $warning"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  expect "clocks of $::env(HANDOFF_SDC)" $clocks {core_clk ring_clk rxa_clk rxb_clk}
  puts "$::env(HANDOFF_SDC): clocks [join $clocks {, }], read without warnings"
}
puts "PASS: $netlist"
