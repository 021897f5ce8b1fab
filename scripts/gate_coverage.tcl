# Share of core_clk flops behind the regional clock gates

set minimum_share 85.0
set regional_gates {u_gate_lane_a u_gate_lane_b u_gate_config}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

# Clock port and gates of a net, traced back through buffers, inverters and clock gates
proc clock_source {net} {
  global sources
  set gates {}
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      set result {"" {} "an undriven clock net"}
      break
    }
    if {[dict exists $sources [$net getId]]} {
      lassign [dict get $sources [$net getId]] port known_gates reason
      set result [list $port [concat $gates $known_gates] $reason]
      break
    }
    lappend path [list $net $gates]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set result [list $port $gates ""]
      break
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      set result [list "" {} "net [$net getName] with [llength $drivers] drivers"]
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      set result [list "" {} "[$inst getName] ([[$inst getMaster] getName]), which is no buffer"]
      break
    }
    set net [[lindex $inputs 0] getNet]
  }

  # Remember the source of every net on the way, with the gates below that net
  lassign $result port all_gates reason
  foreach step $path {
    lassign $step step_net gates_before
    dict set sources [$step_net getId] [list $port [lrange $all_gates [llength $gates_before] end] $reason]
  }
  return $result
}

# Regional gates, found by instance name
set gate_of {}
foreach name $regional_gates {
  set found [lmap inst [$block getInsts] {
    expr {[is_clock_gate $inst] && [string match "$name/*" [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    utl::error FLW 970 "Found [llength $found] clock gates under $name, expected one."
  }
  dict set gate_of [lindex $found 0] $name
}

# core_clk flops and the regional gate each one sits behind
set sources {}
set flops 0
set behind {}
foreach name $regional_gates {
  dict set behind $name 0
}
set untraced {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [clock_source [$clock getNet]] port gates reason
  if {$port eq ""} {
    lappend untraced "[$inst getName]: clock ends at $reason"
    continue
  }
  if {$port ne "core_clk"} {
    continue
  }
  incr flops
  set regional [lmap gate $gates {expr {[dict exists $gate_of $gate] ? [dict get $gate_of $gate] : [continue]}}]
  if {[llength $regional] > 1} {
    lappend untraced "[$inst getName]: clock passes [llength $regional] regional gates"
  } elseif {[llength $regional] == 1} {
    dict incr behind [lindex $regional 0]
  }
}

if {$untraced ne ""} {
  foreach line [lrange $untraced 0 19] {
    puts "FAIL: $line"
  }
  utl::error FLW 971 "The clocks of [llength $untraced] flops do not trace back to one port, on $::env(CHECK_ODB)."
}
if {$flops == 0} {
  utl::error FLW 972 "No flop is clocked from core_clk in $::env(CHECK_ODB)."
}

set gated 0
foreach name $regional_gates {
  set count [dict get $behind $name]
  incr gated $count
  puts [format "%-14s %6d flops (%.1f%%)" $name $count [expr {100.0 * $count / $flops}]]
}
puts [format "%-14s %6d flops (%.1f%%)" ungated [expr {$flops - $gated}] [expr {100.0 * ($flops - $gated) / $flops}]]
set share [expr {100.0 * $gated / $flops}]
if {$share < $minimum_share} {
  utl::error FLW 1076 [format "%d of %d core_clk flops (%.1f%%) are behind the regional gates, at least %.0f%% are required, on %s." \
    $gated $flops $share $minimum_share $::env(CHECK_ODB)]
}
puts [format "PASS: %d of %d core_clk flops (%.1f%%) are behind the regional gates, at least %.0f%% required." \
  $gated $flops $share $minimum_share]
