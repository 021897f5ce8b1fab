# Macro clock pins, subtree balance and timing repair on the built tree

global macro_clock_pins
source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# Nets below a clock net that drive registers
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Macro clock pins on the register tree. A macro pin loads 25 fF, so each gets
# a buffer of its own beside the nearest leaf buffer, fed from the same net.
set macro_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net
  set pin [$iterm getBBox]
  set source $net
  set best_distance -1
  foreach leaf [leaf_nets $net] {
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set source [[$driver findITerm A] getNet]
      set best_distance $distance
    }
  }
  set name clock_macro_[incr macro_buffers]
  add_buffer $name BUFx12_ASAP7_75t_SL $source ${name}_net [list $iterm] \
    [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]
}
utl::info FLW 942 "[llength $macro_clock_pins] macro clock pins joined the register tree."

# Subtree balance: the faster gates and taps of each clock get delay buffers
# ahead of them, up to the mean latency of the slowest subtree at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_latency $pin slow max]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc add_delay {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clock_delay_%d" [incr ::clock_delays]]
    add_buffer $name BUFx4_ASAP7_75t_L [$iterm getNet] ${name}_net [list $iterm] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
  estimate_parasitics -placement
}

set ::clock_delays 0
set tolerance 12.0
set regions [clock_regions]
set branches {}
dict for {region pins} $regions {
  set inst [$block findInst $region]
  if {$inst eq "NULL"} {
    continue
  }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  dict lappend branches [clock_region $input] [list $input $pins]
}
dict for {clock members} $branches {
  set means {}
  foreach member $members {
    lappend means [mean_latency [lindex $member 1]]
  }
  set target [tcl::mathfunc::max {*}$means]
  foreach member $members mean $means {
    lassign $member input pins
    if {$target - $mean < $tolerance} {
      continue
    }
    add_delay $input 1
    set step [expr {[mean_latency $pins] - $mean}]
    set count [expr {int(round(($target - $mean) / $step)) - 1}]
    if {$count > 0} {
      add_delay $input $count
    }
    utl::info FLW 943 [format "%s: %s from %.1f to %.1f ps, target %.1f ps." $clock [[$input getInst] getName] \
      $mean [mean_latency $pins] $target]
  }
}
utl::info FLW 944 "$::clock_delays delay buffers balance the subtrees."
global_connect

# Port budgets and margins from the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 4_cts
