# Lane subtrees, macro clock pins, subtree balance and timing repair on the built tree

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

# Lane subtrees. The tree builder's leaf buffers stay, and a driver beside the
# lane gate feeds them through column drivers and branch buffers, each branch
# at the centre of an equal share of the leaves. The builder's levels in
# between, up to five for 4,200 sinks, and its dummy loads go.
proc subtree_buffers {root} {
  set leaves {}
  set inner {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        incr registers
      }
    }
    if {$registers > 0 && $net eq $root} {
      utl::error FLW 945 "[$net getName] drives registers straight from its gate."
    }
    # A net may feed registers and further buffers: its driver becomes a leaf,
    # and the buffers below it are reached as leaves or removed in turn
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {$registers > 0} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
    lappend inner {*}$buffers
  }
  set kept {}
  foreach leaf $leaves {
    dict set kept $leaf 1
  }
  set removed {}
  foreach buffer $inner {
    if {![dict exists $kept $buffer]} {
      lappend removed $buffer
    }
  }
  return [list $leaves $removed]
}

proc location_of {inst axis} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] [expr {$axis eq "x" ? 0 : 1}]]]
}

proc rebuild_lane {gate name leaves_per_branch} {
  set root [[$gate findITerm GCLK] getNet]
  lassign [subtree_buffers $root] leaves removed
  foreach leaf $leaves {
    [$leaf findITerm A] disconnect
  }
  foreach buffer $removed {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  set driver [add_buffer ${name}_driver BUFx24_ASAP7_75t_SL $root ${name}_driver_net {} \
    [expr {[location_of $gate x] + 1}] [location_of $gate y]]

  # Equal shares on a grid of columns and rows that follows the lane's shape
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lappend xs [location_of $leaf x]
    lappend ys [location_of $leaf y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set branches [expr {int(ceil(double([llength $leaves]) / $leaves_per_branch))}]
  set columns [expr {max(1, int(round(sqrt($branches * $width / max($height, 1.0)))))}]
  set rows [expr {int(ceil(double($branches) / $columns))}]
  set by_x [lsort -command {apply {{a b} {expr {[location_of $a x] < [location_of $b x] ? -1 : 1}}}} $leaves]
  set column_size [expr {double([llength $by_x]) / $columns}]
  set index 0
  set created {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {int(round($column * $column_size))}]
    set last [expr {int(round(($column + 1) * $column_size)) - 1}]
    set by_y [lsort -command {apply {{a b} {expr {[location_of $a y] < [location_of $b y] ? -1 : 1}}}} \
      [lrange $by_x $first $last]]
    if {[llength $by_y] == 0} {
      continue
    }

    # A column driver at the centre of the column feeds its branches. Fed
    # straight from the lane driver, the far branches sat at the end of 60 to
    # 70 um of one net that carried the whole lane, and read up to 70 ps of wire
    # delay on the global routes against 25 ps on the placement estimate.
    set sum_x 0.0
    set sum_y 0.0
    foreach leaf $by_y {
      set sum_x [expr {$sum_x + [location_of $leaf x]}]
      set sum_y [expr {$sum_y + [location_of $leaf y]}]
    }
    set column_name ${name}_column_[expr {$column + 1}]
    set column_net [add_buffer $column_name BUFx24_ASAP7_75t_SL $driver ${column_name}_net {} \
      [expr {$sum_x / [llength $by_y]}] [expr {$sum_y / [llength $by_y]}]]

    set row_size [expr {double([llength $by_y]) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      set group [lrange $by_y [expr {int(round($row * $row_size))}] [expr {int(round(($row + 1) * $row_size)) - 1}]]
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set inputs {}
      foreach leaf $group {
        set sum_x [expr {$sum_x + [location_of $leaf x]}]
        set sum_y [expr {$sum_y + [location_of $leaf y]}]
        lappend inputs [$leaf findITerm A]
      }
      set branch ${name}_branch_[incr index]
      add_buffer $branch BUFx16f_ASAP7_75t_SL $column_net ${branch}_net $inputs \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      lappend created [list [[[ord::get_db_block] findInst $branch] findITerm A] $group]
    }
  }
  utl::info FLW 947 [format "%s: %d leaf buffers on %d branches in %d columns, %d inner buffers removed." \
    $name [llength $leaves] [llength $created] $columns [llength $removed]]
  return $created
}

set lane_branches {}
foreach {gate name} {u_gate_lane_a/u_cell clock_lane_a u_gate_lane_b/u_cell clock_lane_b} {
  lappend lane_branches {*}[rebuild_lane [$block findInst $gate] $name 14]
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

# Registers far from their leaf buffer move to a nearer leaf of the same region
source [file join [file dirname [info script]] clock_leaves.tcl]
set_propagated_clock [all_clocks]
lassign [regroup_clock_sinks 20.0 40 1] moved worst_before worst_after
utl::info FLW 946 [format "%d register clock pins moved to a nearer leaf buffer; farthest pin from its leaf %.1f um before, %.1f um after." \
  $moved $worst_before $worst_after]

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

proc add_delay {iterm count master} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [format "clock_delay_%d" [incr ::clock_delays]]
    add_buffer $name $master [$iterm getNet] ${name}_net [list $iterm] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
  estimate_parasitics -placement
}

# Members are {input pins}: the input to delay and the register clock pins below it.
# Delay buffers go in one at a time, each measured, while the gap is over half
# the tolerance and over half the last buffer's step. Counted from the first
# step alone, lane B's branches came out up to 27.6 ps past their target.
proc balance {clock members master tolerance} {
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
    set latency $mean
    set step 0.0
    set count 0
    while {$target - $latency > max($tolerance / 2, $step / 2)} {
      add_delay $input 1 $master
      set next [mean_latency $pins]
      set step [expr {$next - $latency}]
      set latency $next
      incr count
      if {$step <= 0} {
        break
      }
    }
    utl::info FLW 943 [format "%s: %s from %.1f to %.1f ps with %d buffers, target %.1f ps." $clock \
      [[$input getInst] getName] $mean $latency $count $target]
  }
}

set ::clock_delays 0

# Branches of each lane first
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}
foreach lane {clock_lane_a clock_lane_b} {
  set members {}
  foreach branch $lane_branches {
    lassign $branch input leaves
    if {![string match ${lane}_* [[$input getInst] getName]]} {
      continue
    }
    set pins {}
    foreach leaf $leaves {
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[dict exists $clock_pins $iterm]} {
          lappend pins [dict get $clock_pins $iterm]
        }
      }
    }
    lappend members [list $input $pins]
  }
  balance core_clk $members BUFx2_ASAP7_75t_SL 8.0
}

# Then the gates and taps of each clock. The FIFO write gates are left to the
# write-gate step below, which moves their register-file clock buffers to the
# gate's output: a delay buffer put ahead of the gate here made those write
# clocks about 30 ps later at FF, and the step then put its move back.
set by_clock {}
dict for {region pins} [clock_regions] {
  set inst [$block findInst $region]
  if {$inst eq "NULL"} {
    continue
  }
  if {[string match u_gate_fifo_*_write* $region]} {
    utl::info FLW 1133 "$region is left to the write-gate step."
    continue
  }
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  dict lappend by_clock [clock_region $input] [list $input $pins]
}
dict for {clock members} $by_clock {
  balance $clock $members BUFx4_ASAP7_75t_L 12.0
}
utl::info FLW 944 "$::clock_delays delay buffers balance the subtrees."
global_connect

# The rx domains' register-file write clocks fed from their gate's output,
# then macros clocked so that their own hold checks meet 15 ps at FF without hold
# buffers (the stage's 10 ps margin and 5 ps for the estimate), as long as no
# core_clk macro pin comes more than 10 ps before the domain's earliest
# register (release 1.0's spread of 57.3 ps at SS leaves 22.7 ps to the limit)
# and the macro's inputs keep 40 ps of setup (the stage's 30 and 10 for the estimate)
source [file join [file dirname [info script]] macro_clock.tcl]
write_gate_clocks 15.0
macro_clocks 15.0 10.0 40.0

# Flops that still write those macros too early are clocked later instead,
# within the domain's latest registers and the same setup floor
launch_leaf_delays 15.0 40.0

# Scan chains stitched again by clock leaf on the built tree, and the new scan
# connections repaired for slew, capacitance and length (flow/scan_restitch.tcl)
source [file join [file dirname [info script]] scan_restitch.tcl]
restitch_chains
global_connect
estimate_parasitics -placement
repair_design_helper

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

# The trunk and the lane driver nets, the longest of the tree, are routed at
# twice the spacing and the normal width on M4 to M7. Set after the repairs,
# which leave clock nets alone. Global route plans them with the width that
# detailed route draws: planned at twice the width (earlier rule clock_wide)
# and drawn at the normal one, they read 20 ps slower at FF on the routed
# design than on the global route's estimate (lane A branch 10: 68.1 ps
# estimated, 88.8 ps extracted), and 31 ps of hold went missing at FF.
create_ndr -name clock_spaced -spacing {M4:M7 *2}
foreach driver {clock_spine clock_lane_a_driver clock_lane_b_driver} {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "No clock buffer $driver after the tree."
  }
  assign_ndr -ndr clock_spaced -net [[[$inst findITerm Y] getNet] getName]
}
utl::info FLW 962 "Trunk and lane driver nets take the rule clock_spaced."

# A net named like an instance breaks the netlist that sign-off reads
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
    incr renamed
  }
}
utl::info FLW 948 "$renamed nets named like instances renamed."

