# Timing ECO on the routed database, first session: slew, setup and hold
# repaired on the parasitics that extract.tcl wrote of the routed database,
# slew and setup by cell sizing only, and the resulting edits written to
# 5_7_eco_edits.tcl.
#
# The resizer destroys the wires of every net whose pins it connects, moves
# that it undoes included (on gcd, 29 changed cells left 163 nets without
# wires), so a detailed route in this session would route thousands of
# untouched nets again. timing_eco_apply.tcl therefore replays the edits on
# the routed database as it was, and only the nets that the edits change lose
# their wires. extract.tcl measures the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_base.odb 5_route.sdc
set block [ord::get_db_block]

# load_design leaves the don't-use list unset, and the stages set it themselves. Without it the hold repair of
# the clean run of 94c25a8 took 51 HB4xp67 delay cells, which the platform bars, and one of them drove its
# 6 um net at 0.39 ns at SS at sign-off, against 0.32.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Layers and adjustments of the flow's global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] route_layers.tcl]

# Lane branches that the routing made late. The subtree balance works on the
# placement estimate, and in the clean run of c527110 lane B's branch 15 came
# 44 ps later once routed (330.3 ps at SS), because its BUFx2 balance buffer
# drove a routed net of 13 fF at 76 ps of slew, and the core_clk spread rose to
# 101.1 ps against its 80 ps target. A branch whose latest sink at SS lies
# further than the target less 8 ps from the domain's earliest sink gets BUFx6f
# balance buffers. They are measured and swapped on the extracted routing before
# the estimator is set up: swapped after it, on that run's database, the setup
# repair stopped with EST-0104.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_base.spef
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)

proc core_clk_latency {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clock_lane_?_branch_* [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

sta::worst_slack_cmd max
set clock_sinks [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend clock_sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && is_clock==1"]
  }
}
set branch_latest {}
set earliest ""
foreach pin $clock_sinks {
  set latency [core_clk_latency $pin]
  if {$latency eq ""} {
    continue
  }
  if {$earliest eq "" || $latency < $earliest} {
    set earliest $latency
  }
  set branch [branch_of $pin]
  if {$branch ne "" && (![dict exists $branch_latest $branch] || [dict get $branch_latest $branch] < $latency)} {
    dict set branch_latest $branch $latency
  }
}
if {$earliest eq ""} {
  utl::error FLW 1136 "No core_clk sink has a propagated arrival at SS."
}

set spread_bound [expr {$earliest + 80.0 - 8.0}]
set swapped {}
dict for {branch latest} $branch_latest {
  if {$latest <= $spread_bound} {
    continue
  }
  set delays {}
  set net [[$branch findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
    lappend delays [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach inst $delays {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  }
  utl::info FLW 1134 [format "%s: latest sink %.1f ps at SS, bound %.1f ps; balance buffers %s swapped for BUFx6f." \
    [$branch getName] $latest $spread_bound [expr {[llength $delays] ? [join [lmap inst $delays {$inst getName}] ", "] : "none"}]]
}
utl::info FLW 1135 [format "core_clk earliest sink %.1f ps at SS; %d balance buffers swapped." $earliest [dict size $swapped]]

# The stage's set-up below reads the SDC again, which must find one reference register a clock
array unset ::clock_arrival::chosen

# The repairs estimate the nets that they change from the routing guides, so
# those estimates are set up before the extracted parasitics of the routed
# nets are read: without them, repair_timing stops with RSZ-0074 on this version
remove_fillers
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_base.spef
}

# Port budgets from the routed tree. The stage's SDC keeps the reference pins
# that the constraints chose on the tree's estimates, and on the routed design
# of c75aaec those stood up to 1.9 ps away from sign-off's choice at FF (tap B's
# inputs read +3.8 ps of hold here and +1.9 ps at sign-off).
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)

# Tap ports' hold budgets as sign-off reads them at FF, less a margin
# With both corners loaded, at_mean_arrival picks the register nearest the mean
# at the worse of the two corners, while sign-off loads FF alone and picks the
# one nearest the FF mean. On the release run of 3cdd7f2 the flow's tap B
# register rose 2.8 ps later at FF than sign-off's, so every tap B input read
# 2.8 ps more hold here. The min input delay is moved by that difference. The
# extra 4 ps stand for port nets that the ECO's detailed route routes again: in
# that run tapb_end's net was rerouted past a new hold buffer, fell from 11.2 to
# 7.5 fF and took 6.6 ps of hold from its input, which the ECO had left at
# +10.1 ps.
set port_hold_margin 4.0
source [file join [file dirname [info script]] clock_report.tcl]
set port_groups [dict create rxa_clk [get_ports tapa_*] rxb_clk [get_ports tapb_*]]

# Scan inputs likewise, each with the clock of its chain. Without the margin,
# scan_in[10] read +3.3 ps of hold in mode shift at FF in the release run of
# 6f4f3da, where the ECO had put a hold buffer on its net and repaired to 8 ps.
set scan_domain {}
foreach clock {core_clk rxa_clk rxb_clk ring_clk} {
  foreach register [all_registers -clock $clock -cells] {
    dict set scan_domain [get_full_name $register] $clock
  }
}
foreach port [get_ports scan_in*] {
  set clock [scan_port_clock $port [get_fanout -from $port -endpoints_only -flat] $scan_domain]
  if {$clock ne ""} {
    dict lappend port_groups $clock $port
  }
}

dict for {clock ports} $port_groups {
  set chosen [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $chosen] != 1} {
    utl::error FLW 1140 "No single reference register for $clock in the constraints ([llength $chosen] found)."
  }
  set flow_pin $::clock_arrival::chosen([lindex $chosen 0])
  # Sign-off's choice at FF: nearest the FF mean of the registers' midway arrivals
  lassign [::clock_arrival::measure $clock] name pins means
  set fast_mean [dict get $means fast]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock fast]} continue
    lappend ranked [list [expr {abs([dict get $rising $clock fast] - $fast_mean)}] [sta::get_full_name $pin] $pin]
  }
  set signoff_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set shift [expr {[sink_latency $flow_pin fast min] - [sink_latency $signoff_pin fast min]}]
  set budget [expr {-max($shift, 0.0) - $port_hold_margin}]
  set_input_delay -clock $clock -reference_pin $flow_pin -min $budget $ports
  utl::info FLW 1141 [format "%s: reference %s, sign-off's at FF %s, %.1f ps later; min input delay %.1f ps on %d ports." \
    $clock [sta::get_full_name $flow_pin] [sta::get_full_name $signoff_pin] $shift $budget [llength $ports]]
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 975 [format "%s, %s: setup WNS %.1f ps, hold WNS %.1f ps." $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
report_slack "Before the ECO"

# Each instance's master and each net's pins, to find what the repairs changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
proc inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_place $inst]
}
dict for {name master} $swapped {
  dict set before $name [lreplace [dict get $before $name] 0 0 $master]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# Setup and slew are repaired by sizing, and only the few long nets that sizing
# cannot fix get a buffer, halfway along (below). On the flow of 5619aba, repair_design and repair_timing's buffering
# here added 779 cells and read setup +46.1 ps on their estimates, and -173.1 ps
# once routed: a long-wire buffer between a pattern-store BUFx2 at (353, 20) um
# and its loads at (279, 20) um stood at (329, 51) um, and the BUFx2 drove
# 28.7 fF. Hold buffers, which sit beside their endpoint, still go in.

# Hold margin from the correlation of the flow of c75aaec with sign-off: the
# changed nets lost 2.1 ps of hold from their global-route estimate to their
# extraction, and with the constraints read on the routed tree this session's
# fast corner reads endpoints within 1.5 ps of sign-off. 8 ps leaves about
# 4 ps at sign-off. The flow's larger margins before routing stand for the
# estimates' error.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 8

# Drivers of pins over the transition limit less 10% take the next stronger
# cell of their family and flavor, up to three rounds. This comes last, since
# the estimator refuses any repair after it (EST-0104).
proc drive_of {name} {
  if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> family whole fraction fast flavor]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  return [list $family $flavor $drive]
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc stronger_master {name} {
  lassign [drive_of $name] family flavor drive
  if {$family eq ""} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      lassign [drive_of $candidate] candidate_family candidate_flavor candidate_drive
      if {$candidate_family eq $family && $candidate_flavor eq $flavor && $candidate_drive > $drive
          && ![dont_use $candidate] && ($best eq "" || $candidate_drive < $best_drive)} {
        set best $candidate
        set best_drive $candidate_drive
      }
    }
  }
  return $best
}
set slew_limit [expr {0.9 * 320}]
set_max_transition $slew_limit [current_design]

# Drivers of the pins over the target, by instance name
proc slew_drivers {} {
  set report [file join $::env(RESULTS_DIR) 5_7_slew.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set violators [read $stream]
  close $stream
  file delete $report
  set drivers {}
  foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach one $driver {
      dict set drivers [get_full_name [get_cells -of_objects $one]] 1
    }
  }
  return [dict keys $drivers]
}

set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  if {[llength $drivers] == 0} {
    break
  }
  set count 0
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  utl::info FLW 973 "Slew round $round: [llength $drivers] drivers of pins over $slew_limit ps, $count upsized."
  incr upsized $count
  if {$count == 0} {
    break
  }
}

# A long net whose driver is already the strongest of its family gets one
# buffer halfway to its loads. On the flow of c75aaec three two-pin nets of 73
# to 88 um in the pattern stores, driven by AO21x2 and OA211x2, read 296 to
# 315 ps at sign-off after sizing.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set repeaters 0
foreach name [slew_drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [stronger_master [[$inst getMaster] getName]] ne ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [cell_centre $inst] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
      lassign [cell_centre $load] x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set units [$block getDbUnitsPerMicron]
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
    if {$distance < 40.0} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]] \
      -buffer_name eco_repeater_$repeaters
    utl::info FLW 1077 [format "Net %s, %.1f um from %s to its loads, buffered halfway." [$net getName] $distance $name]
    incr repeaters
  }
}
utl::info FLW 1078 "$repeaters long nets buffered halfway."
report_slack "After the repairs, changed nets estimated from global routes"

# New and resized cells move, the rest stays
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The edits: cells removed, cells added or changed in master or place, and
# the nets whose pins changed or that reach a changed cell, with their pins
set after {}
foreach inst [$block getInsts] {
  dict set after [$inst getName] [inst_place $inst]
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set cells {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend cells [list $name {*}$place]
    dict set changed $name 1
  }
}
set nets {}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  dict set kept $name 1
  set pins [net_pins $net]
  set edit [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
      set edit 1
    }
  }
  if {$edit} {
    lappend nets [list $name [$net getSigType] $pins]
  }
}
set deleted {}
foreach name [dict keys $pins_before] {
  if {![dict exists $kept $name]} {
    lappend deleted $name
  }
}
set edits [open $::env(RESULTS_DIR)/5_7_eco_edits.tcl w]
puts $edits "# Written by flow/timing_eco.tcl: edits of the timing ECO, replayed by flow/timing_eco_apply.tcl"
puts $edits [list set eco_removed $removed]
puts $edits [list set eco_cells $cells]
puts $edits [list set eco_nets $nets]
puts $edits [list set eco_deleted_nets $deleted]
close $edits
utl::info FLW 976 "[llength $removed] cells removed, [llength $cells] added, resized or moved, [llength $nets] nets changed, [llength $deleted] nets deleted."
