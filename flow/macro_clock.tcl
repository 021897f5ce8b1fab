# Macro clocks set by the macros' own hold checks
#
# Sourced by clock_repair.tcl once the tree is built and balanced and before
# its hold repair. Each macro clock pin has a clock buffer of its own, which
# joined the register tree beside the nearest leaf buffer. There the pattern
# SRAMs were clocked 40 to 50 ps after the staging flops that write them, and
# the 50 ps hold requirement of the macros' views (every input) took one to
# three hold buffers on each path. Here each buffer moves up its branch to the
# level whose measured arrival meets the hold target at the fast corner, or
# gets a tap of its own beside the lane driver, within a skew bound and a
# setup floor, and delay buffers fill the rest. Where the skew bound still
# leaves a macro short, the leaves of the flops that write it are clocked
# later instead (launch_leaf_delays). Arrivals are measured on the placement
# estimate; the global route and the extracted routed design are read again
# by the stage reports, make route_judgment and make clock_regions.

source [file join [file dirname [info script]] clock_domains.tcl]

# Inputs timed by a clock pin: all of an SRAM's, the write or read side of a register file's
proc macro_clock_hold_slack {cell clock_name {property slack_min}} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin is_clock]} {
      continue
    }
    if {($clock_name eq "wclk" && ![string match w* $name]) || ($clock_name eq "rclk" && ![string match r* $name])} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc macro_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [sink_latency $pin fast min]
  if {$arrival eq ""} {
    utl::error FLW 1114 "[get_full_name $pin] has no clock arrival at the fast corner."
  }
  return $arrival
}

# A BUFx2 delay buffer ahead of a clock buffer's input, and its removal
proc macro_clock_delay {name inst} {
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  add_buffer $name BUFx2_ASAP7_75t_SL [$input getNet] ${name}_net [list $input] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc macro_clock_undo {name inst} {
  set delay [[ord::get_db_block] findInst $name]
  set input [$inst findITerm A]
  set upstream [[$delay findITerm A] getNet]
  set output [[$delay findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $input connect $upstream
}

# Nets up the tree from a clock net. The climb stops below a lane's column
# drivers and below a gate or tap, whose nets feed a whole lane or region: a
# long stub there would slow every sink below it.
proc macro_clock_top {inst} {
  set name [$inst getName]
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clock_tap_* $name]
    || [string match clock_spine* $name] || [string match clock_lane_*_column_* $name]}]
}

proc macro_clock_candidates {net} {
  set nets [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [macro_clock_top [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set above [$net getFirstOutput]
    if {$above eq "NULL" || [string match ICG* [[[$above getInst] getMaster] getName]]
        || [string match clock_tap_* [[$above getInst] getName]] || [string match clock_spine* [[$above getInst] getName]]} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Register-file write clocks of the rx domains fed straight from their gate
#
# In each rx domain a gate clocks the FIFO register files' write ports and the
# FIFO's write-side registers. The placer puts the gate at the centre of all
# its sinks, and the tree builder hangs the register files' clock buffers at
# the far end of the gate's first net, so on the global route of the second
# tree run of release 1.1 the write clocks arrived about 20 ps after the tap
# registers that write them (108 ps against 88 ps at FF), and the 50 ps hold
# requirement of the register files' views took about 2,050 hold buffers on
# the write inputs. Here the clock buffers of the register files are fed from
# the gate's output, and the gate moves to their centre, which lies beside the
# rx clock port and the register files' clock pins; the gate's first buffer
# keeps the other registers, over a longer wire, and those registers come
# later. Kept only where the delay that hold repair would add at FF, summed
# over the write inputs and the other registers' inputs, falls. Runs after
# the balance and before the tree stage's hold repair.
proc write_gate_subtree {net} {
  set buffers {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {[string match clock_macro_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend registers [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [list $buffers $registers]
}

# Hold slack at FF of the registers' data inputs and of the inputs that the
# buffers' macro clock pins time
proc write_gate_register_inputs {registers} {
  set pins {}
  foreach pin $registers {
    foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
      if {![get_property $data is_clock]} {
        lappend pins $data
      }
    }
  }
  return $pins
}

proc write_gate_macro_inputs {buffers} {
  set pins {}
  foreach buffer $buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set clock_name [[$iterm getMTerm] getName]
      foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction==input"] {
        set name [get_property $pin lib_pin_name]
        if {![get_property $pin is_clock] && (($clock_name eq "wclk" && [string match w* $name])
            || ($clock_name eq "rclk" && [string match r* $name]) || $clock_name eq "clk")} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Worst slack, inputs short of the target, and the delay that hold repair
# would have to add to reach it, summed over the inputs
proc write_gate_deficit {pins target} {
  set worst ""
  set short 0
  set sum 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $target} {
      incr short
      set sum [expr {$sum + $target - $slack}]
    }
  }
  return [list $worst $short $sum]
}

proc write_gate_format {slack} {
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}

proc write_gate_clocks {target} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set kept 0
  set tried 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [clock_port_of [$gate findITerm CLK]] eq "core_clk"} {
      continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [write_gate_subtree $gclk] buffers registers
    if {[llength $buffers] == 0} {
      continue
    }
    incr tried
    set macro_pins [write_gate_macro_inputs $buffers]
    set register_pins [write_gate_register_inputs $registers]
    if {[llength $macro_pins] == 0} {
      utl::error FLW 1131 "The register-file clock buffers below [$gate getName] time no input."
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set macro_before [write_gate_deficit $macro_pins $target]
    set register_before [write_gate_deficit $register_pins $target]
    lassign [$gate getLocation] gate_x gate_y
    set olds {}
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      lappend olds [$input getNet]
      $input disconnect
      $input connect $gclk
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $buffers]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set macro_after [write_gate_deficit $macro_pins $target]
    set register_after [write_gate_deficit $register_pins $target]
    set before [expr {[lindex $macro_before 2] + [lindex $register_before 2]}]
    set after [expr {[lindex $macro_after 2] + [lindex $register_after 2]}]
    if {$after < $before} {
      incr kept
      set verdict kept
    } else {
      foreach buffer $buffers old $olds {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $old
      }
      $gate setLocation $gate_x $gate_y
      set verdict "put back"
    }
    # A clock buffer left without loads goes, with any above it
    foreach old $olds {
      set net $old
      while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
      }
    }
    utl::info FLW 1130 [format "%s: %d register-file clock buffers on its output, %s. %d write inputs: worst hold %s to %s ps at FF, %d to %d short of %.0f ps by %.0f to %.0f ps in all; %d inputs of its other registers: worst %s to %s ps, %d to %d short by %.0f to %.0f ps." \
      [$gate getName] $count $verdict [llength $macro_pins] \
      [write_gate_format [lindex $macro_before 0]] [write_gate_format [lindex $macro_after 0]] \
      [lindex $macro_before 1] [lindex $macro_after 1] $target [lindex $macro_before 2] [lindex $macro_after 2] \
      [llength $register_pins] [write_gate_format [lindex $register_before 0]] [write_gate_format [lindex $register_after 0]] \
      [lindex $register_before 1] [lindex $register_after 1] [lindex $register_before 2] [lindex $register_after 2]]
  }
  utl::info FLW 1132 "$kept of $tried gates with register-file clocks feed them from their output."
}

# All macro clock pins are judged on one estimate, moved together, and then
# given delay buffers in rounds, one estimate a round
proc macro_clocks {target skew_bound setup_floor} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # core_clk's earliest register at each corner: a macro pin may come no more
  # than skew_bound before it, so the domain's spread grows by that much at most
  set first {}
  dict for {region pins} [clock_regions] {
    if {[clock_port_of [sta::sta_to_db_pin [lindex $pins 0]]] ne "core_clk"} {
      continue
    }
    foreach pin $pins {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      foreach corner {slow fast} {
        set value [sink_latency $pin $corner min]
        if {$value ne "" && (![dict exists $first $corner] || $value < [dict get $first $corner])} {
          dict set first $corner $value
        }
      }
    }
  }
  set earliest [dict create slow [expr {[dict get $first slow] - $skew_bound}] fast [expr {[dict get $first fast] - $skew_bound}]]
  utl::info FLW 1116 [format "core_clk macro pins kept at or after %.1f ps at SS and %.1f ps at FF." \
    [dict get $earliest slow] [dict get $earliest fast]]

  # Pins short of the target and the arrival that each may have
  set pending {}
  foreach clock_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "is_clock==1"] {
    set cell [get_cells -of_objects $clock_pin]
    set clock_name [get_property $clock_pin lib_pin_name]
    set clock [sta::sta_to_db_pin $clock_pin]
    set buffer [[[$clock getNet] getFirstOutput] getInst]
    if {![string match clock_macro_* [$buffer getName]]} {
      utl::error FLW 1110 "[get_full_name $clock_pin] is driven by [$buffer getName], not by its own clock buffer."
    }
    set slack [macro_clock_hold_slack $cell $clock_name]
    set arrival [macro_clock_arrival $clock_pin]
    if {$slack eq "" || $slack >= $target} {
      utl::info FLW 1111 [format "%s: hold slack %s ps at FF, clock left at %.1f ps." [get_full_name $clock_pin] $slack $arrival]
      continue
    }
    set input [$buffer findITerm A]
    set source [$input getNet]
    set wanted [expr {$arrival - ($target - $slack)}]
    set candidates [macro_clock_candidates $source]
    set core [expr {[clock_port_of $clock] eq "core_clk"}]
    lappend pending [list $clock_pin $cell $clock_name $buffer $wanted $slack $arrival [$source getName] $candidates \
      [list [list $source $arrival [sink_latency $clock_pin slow min] [macro_clock_hold_slack $cell $clock_name slack_max]]] $core]
  }

  # Each level up the branches measured for all pins on one estimate. A far
  # tap loads its net with a long stub, so the arrival is measured, not
  # predicted from the net's own.
  set depth 0
  foreach entry $pending {
    set depth [expr {max($depth, [llength [lindex $entry 8]])}]
  }
  for {set level 1} {$level < $depth} {incr level} {
    foreach entry $pending {
      set net [lindex [lindex $entry 8] $level]
      if {$net ne ""} {
        set input [[lindex $entry 3] findITerm A]
        $input disconnect
        $input connect $net
      }
    }
    estimate_parasitics -placement
    set updated {}
    foreach entry $pending {
      set net [lindex [lindex $entry 8] $level]
      if {$net ne ""} {
        set measured [lindex $entry 9]
        set clock_pin [lindex $entry 0]
        lappend measured [list $net [macro_clock_arrival $clock_pin] [sink_latency $clock_pin slow min] \
          [macro_clock_hold_slack [lindex $entry 1] [lindex $entry 2] slack_max]]
        lset entry 9 $measured
      }
      lappend updated $entry
    }
    set pending $updated
  }

  # Of the levels that keep the macro's setup, the latest whose arrival meets
  # the target, else the earliest. The target is the wanted arrival, but no
  # earlier than the skew bound: a level that comes too early is taken later
  # again by delay buffers below. The pin's own level always stays allowed.
  set updated {}
  foreach entry $pending {
    lassign $entry clock_pin cell clock_name buffer wanted
    set target_arrival $wanted
    if {[lindex $entry 10]} {
      set target_arrival [expr {max($wanted, [dict get $earliest fast])}]
    }
    set options [lindex $entry 9]
    set allowed [lrange $options 0 0]
    foreach option [lrange $options 1 end] {
      set setup [lindex $option 3]
      if {$setup eq "" || $setup >= $setup_floor} {
        lappend allowed $option
      }
    }
    set best ""
    foreach option $allowed {
      set arrival [lindex $option 1]
      if {$arrival <= $target_arrival && ($best eq "" || $arrival > [lindex $best 1])} {
        set best $option
      }
    }
    if {$best eq ""} {
      foreach option $allowed {
        if {$best eq "" || [lindex $option 1] < [lindex $best 1]} {
          set best $option
        }
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    lset entry 4 $target_arrival
    lappend updated $entry
  }
  set pending $updated

  # Pins still short at their column net get a tap of their own beside the
  # lane driver: a buffer with a short stub on the driver's net that drives the
  # macro's buffer, so the lane's other sinks see only its input. Kept where it
  # keeps the setup bound and arrives earlier.
  estimate_parasitics -placement
  set taps {}
  foreach entry $pending {
    lassign $entry clock_pin cell clock_name buffer wanted
    set input [$buffer findITerm A]
    set top [lindex [lindex $entry 8] end]
    set driver [$top getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_lane_*_column_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [macro_clock_arrival $clock_pin]
    if {$arrival <= $wanted + 2.0} {
      continue
    }
    set lane_driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$lane_driver eq "NULL"} {
      continue
    }
    set lane_driver [$lane_driver getInst]
    set name [format "clock_macro_tap_%d" [incr ::clock_macro_taps]]
    lassign [$lane_driver getLocation] x y
    set old [$input getNet]
    add_buffer $name BUFx12_ASAP7_75t_SL [[$lane_driver findITerm Y] getNet] ${name}_net [list $input] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    lappend taps [list $entry $name $old $arrival [sink_latency $clock_pin slow min]]
  }
  estimate_parasitics -placement
  set kept 0
  foreach tap $taps {
    lassign $tap entry name old before before_slow
    lassign $entry clock_pin cell clock_name buffer wanted
    set fast [macro_clock_arrival $clock_pin]
    set slow [sink_latency $clock_pin slow min]
    set setup [macro_clock_hold_slack $cell $clock_name slack_max]
    if {($setup eq "" || $setup >= $setup_floor) && $fast < $before} {
      incr kept
      continue
    }
    # Back to the column net
    set inst [$block findInst $name]
    set input [$buffer findITerm A]
    set output [[$inst findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $input connect $old
  }
  utl::info FLW 1117 "$kept of [llength $taps] macro clock taps beside the lane drivers kept."

  # Delay buffers ahead of each moved buffer while its arrival can wait
  estimate_parasitics -placement
  set open $pending
  set counts {}
  for {set round 1} {$round <= 8 && [llength $open] > 0} {incr round} {
    set added {}
    foreach entry $open {
      lassign $entry clock_pin cell clock_name buffer wanted
      set arrival [macro_clock_arrival $clock_pin]
      set early [expr {[lindex $entry 10] && [sink_latency $clock_pin slow min] < [dict get $earliest slow]}]
      if {$wanted - $arrival < 4.0 && !$early} {
        continue
      }
      set name [format "clock_macro_delay_%d" [incr ::clock_macro_delays]]
      macro_clock_delay $name $buffer
      lappend added [list $entry $name]
    }
    if {[llength $added] == 0} {
      break
    }
    estimate_parasitics -placement
    set open {}
    foreach item $added {
      lassign $item entry name
      lassign $entry clock_pin cell clock_name buffer wanted
      if {[macro_clock_arrival $clock_pin] > $wanted + 2.0 && !([lindex $entry 10]
          && [sink_latency $clock_pin slow min] < [dict get $earliest slow])} {
        # One too many: the last buffer goes again
        macro_clock_undo $name $buffer
      } else {
        dict incr counts [get_full_name $clock_pin]
        lappend open $entry
      }
    }
    estimate_parasitics -placement
  }

  set moved 0
  set delays 0
  foreach entry $pending {
    lassign $entry clock_pin cell clock_name buffer wanted first_slack first_arrival first_source
    set source [[[$buffer findITerm A] getNet] getName]
    set count [expr {[dict exists $counts [get_full_name $clock_pin]] ? [dict get $counts [get_full_name $clock_pin]] : 0}]
    if {$source ne $first_source} {
      incr moved
    }
    incr delays $count
    utl::info FLW 1112 [format "%s: hold slack %.1f to %.1f ps at FF, clock %.1f to %.1f ps (wanted %.1f), fed from %s instead of %s through %d delay buffers." \
      [get_full_name $clock_pin] $first_slack [macro_clock_hold_slack $cell $clock_name] $first_arrival \
      [macro_clock_arrival $clock_pin] $wanted $source $first_source $count]
  }
  utl::info FLW 1113 "$moved of [llength $pending] macro clock buffers moved up their branch, $delays delay buffers ahead of them."
}
set ::clock_macro_delays 0
set ::clock_macro_taps 0

# Leaves of the flops that write a macro still short of its hold target are
# clocked later by delay buffers ahead of their leaf buffers, up to the
# domain's latest registers (99.5th percentile, at SS and FF) so that the
# spread does not grow, and only while every flop on the leaf keeps the setup
# floor. Pattern SRAM staging flops sit among the earliest core_clk registers,
# and the skew limit stops their SRAMs from being clocked far enough ahead of
# them, so the flops move instead.
proc launch_leaf_delays {target setup_floor} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # The domain's latest registers
  set latest {}
  foreach corner {slow fast} {
    set values {}
    dict for {region pins} [clock_regions] {
      if {[clock_port_of [sta::sta_to_db_pin [lindex $pins 0]]] ne "core_clk"} {
        continue
      }
      foreach pin $pins {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          set value [sink_latency $pin $corner max]
          if {$value ne ""} {
            lappend values $value
          }
        }
      }
    }
    set values [lsort -real $values]
    dict set latest $corner [lindex $values [expr {int(0.995 * ([llength $values] - 1))}]]
  }

  # Leaves of the launching flops and the delay that each would need
  set needs {}
  foreach clock_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "is_clock==1"] {
    if {[clock_port_of [sta::sta_to_db_pin $clock_pin]] ne "core_clk"} {
      continue
    }
    set cell [get_cells -of_objects $clock_pin]
    set clock_name [get_property $clock_pin lib_pin_name]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin is_clock] || ($clock_name eq "wclk" && ![string match w* $name])
          || ($clock_name eq "rclk" && ![string match r* $name])} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6 || $slack >= $target} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
          continue
        }
        set leaf [[$driver getInst] getName]
        set need [expr {$target - $slack}]
        if {![dict exists $needs $leaf] || [dict get $needs $leaf] < $need} {
          dict set needs $leaf $need
        }
      }
    }
  }

  # Sinks of each leaf
  set sinks {}
  foreach leaf [dict keys $needs] {
    set pins {}
    foreach iterm [[[[$block findInst $leaf] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    dict set sinks $leaf $pins
  }

  # Rounds of one delay buffer a leaf, each measured
  set open [dict keys $needs]
  set counts {}
  for {set round 1} {$round <= 6 && [llength $open] > 0} {incr round} {
    set added {}
    foreach leaf $open {
      set name [format "clock_launch_delay_%d" [incr ::clock_launch_delays]]
      macro_clock_delay $name [$block findInst $leaf]
      lappend added [list $leaf $name]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set open {}
    foreach item $added {
      lassign $item leaf name
      set ok 1
      foreach pin [dict get $sinks $leaf] {
        set flop [get_cells -of_objects $pin]
        if {[sink_latency $pin fast max] > [dict get $latest fast] || [sink_latency $pin slow max] > [dict get $latest slow]} {
          set ok 0
          break
        }
        foreach data [get_pins -of_objects $flop -filter "direction==input"] {
          if {[get_property $data is_clock]} {
            continue
          }
          set setup [get_property $data slack_max]
          if {$setup ne "" && $setup ne "INF" && abs($setup) < 1e6 && $setup < $setup_floor} {
            set ok 0
            break
          }
        }
        if {!$ok} {
          break
        }
      }
      if {!$ok} {
        # One too many: the last buffer goes again
        macro_clock_undo $name [$block findInst $leaf]
        continue
      }
      dict incr counts $leaf
      # Another round while the macro inputs that this leaf writes stay short
      if {[dict get $counts $leaf] * 8.0 < [dict get $needs $leaf]} {
        lappend open $leaf
      }
    }
    estimate_parasitics -placement
  }
  set delays 0
  dict for {leaf count} $counts {
    incr delays $count
  }
  foreach clock_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "is_clock==1"] {
    if {[clock_port_of [sta::sta_to_db_pin $clock_pin]] eq "core_clk"} {
      utl::info FLW 1119 [format "%s: hold slack %.1f ps at FF after the leaf delays." [get_full_name $clock_pin] \
        [macro_clock_hold_slack [get_cells -of_objects $clock_pin] [get_property $clock_pin lib_pin_name]]]
    }
  }
  utl::info FLW 1118 [format "%d of %d leaves that write macros short of hold clocked later by %d delay buffers (latest registers %.1f ps at SS, %.1f ps at FF)." \
    [dict size $counts] [dict size $needs] $delays [dict get $latest slow] [dict get $latest fast]]
}
set ::clock_launch_delays 0
