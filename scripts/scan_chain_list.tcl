# Scan chains of a database as stitched: clock and flop count of each, traced from its scan input

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow clock_domains.tcl]
source [file join $script_dir scan_trace.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set ports {}
foreach name {scan_in scan_out} {
  for {set bit 0} {[port_bit $name $bit] ne "NULL"} {incr bit} {}
  lappend ports $name $bit
}

set output [open $::env(CHECK_CHAINS) w]
puts $output $ports
puts $output "chain clock flops scan_out"
set in_chain {}
for {set bit 0} {$bit < [dict get $ports scan_in]} {incr bit} {
  set net [[port_bit scan_in $bit] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next [lsearch -all -inline -index 0 [chain_loads $net 0] flop]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 935 "Chain $bit forks after [$net getName]."
    }
    set flop [lindex $next 0 1]
    if {[dict exists $in_chain $flop]} {
      utl::error FLW 936 "Flop [$flop getName] is on chains [dict get $in_chain $flop] and $bit."
    }
    dict set in_chain $flop $bit
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # A chain of flops on two clocks is listed as mixed
  set clocks {}
  foreach flop $flops {
    set port [flop_clock $flop]
    lappend clocks [expr {$port eq "" ? "unknown" : $port}]
  }
  set clocks [lsort -unique $clocks]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [llength $clocks] == 0 ? "-" : "mixed"}]
  set reaches [expr {$net ne "NULL" && [list port "scan_out\[$bit\]"] in [chain_loads $net 1] ? "yes" : "no"}]
  puts $output "$bit $clock [llength $flops] $reaches"
}
close $output
puts "Traced [dict get $ports scan_in] scan inputs and [dict size $in_chain] scan flops into $::env(CHECK_CHAINS)."
