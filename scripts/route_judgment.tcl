# Global-route judgment of a build before any detailed route: hold buffers by
# class, the compare channels' wd_in bands (cell density, guides per gcell),
# setup and hold at each corner on the global-route estimate, and core_clk
# latency and spread over every sink, macro clock pins included.
# Run by `make route_judgment`; writes 5_1_grt_judgment.txt in the reports.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set script_dir [file dirname [info script]]
source [file join $script_dir hold_buffers.tcl]
source [file join $script_dir .. flow clock_report.tcl]
source [file join $script_dir .. flow clock_domains.tcl]
set block [ord::get_db_block]
set file $::env(REPORTS_DIR)/5_1_grt_judgment.txt

# Hold buffers
hold_buffer_table $::env(REPORTS_DIR)/5_1_grt_hold_buffers.txt 5_1_grt.odb
set report [open $file w]
puts $report [exec cat $::env(REPORTS_DIR)/5_1_grt_hold_buffers.txt]

# Compare channels: between the pin edges of each lane's facing pattern SRAMs,
# in the wd_in band under the match-state register files (y 21.7 to 34.0 um)
set band_bottom 21.7
set band_top 34.0
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {u_lane_(.)/.*gen_memory\\?\[(\d)\\?\]} [$inst getName] -> lane bank]} {
    utl::error FLW 1122 "Pattern SRAM [$inst getName] has no lane and bank in its name."
  }
  set box [$inst getBBox]
  # Pins face the channel: the east edge of a mirrored SRAM, the west edge otherwise
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  dict set edges $lane $bank [ord::dbu_to_microns $edge]
}
set channels {}
foreach lane {a b} {
  foreach {half low_bank high_bank} {low 0 2 high 1 3} {
    set x1 [dict get $edges $lane $low_bank]
    set x2 [dict get $edges $lane $high_bank]
    lappend channels [list "lane [string toupper $lane] $half half" [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}

set grid [$block getGCellGrid]
set gcells_x [$grid getGridX]
set gcells_y [$grid getGridY]
proc grid_lines_in {lines low high} {
  set count 0
  foreach line $lines {
    if {$line >= $low && $line < $high} {
      incr count
    }
  }
  return $count
}

puts $report ""
puts $report [format "%-20s %16s %10s %8s %14s %12s" Channel "Band x (um)" "Cell area" Density "Guide boxes" "Per gcell"]
foreach channel $channels {
  lassign $channel label x1 x2
  set low_x [ord::microns_to_dbu $x1]
  set high_x [ord::microns_to_dbu $x2]
  set low_y [ord::microns_to_dbu $band_bottom]
  set high_y [ord::microns_to_dbu $band_top]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $high_x) - max([$box xMin], $low_x)}]
    set dy [expr {min([$box yMax], $high_y) - max([$box yMin], $low_y)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
    }
  }
  set band_area [expr {($x2 - $x1) * ($band_top - $band_bottom)}]
  set guides 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y} {
        incr guides
      }
    }
  }
  set gcells [expr {[grid_lines_in $gcells_x $low_x $high_x] * [grid_lines_in $gcells_y $low_y $high_y]}]
  if {$gcells == 0} {
    utl::error FLW 1120 "The $label band holds no gcell."
  }
  puts $report [format "%-20s %7.2f-%-8.2f %10.1f %7.1f%% %14d %12.1f" $label $x1 $x2 $area \
    [expr {100.0 * $area / $band_area}] $guides [expr {double($guides) / $gcells}]]
}

# Slack on the global-route estimate
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
puts $report ""
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup WNS %8.1f ps, hold WNS %7.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

# Worst hold slack at each pattern SRAM's inputs
puts $report ""
foreach inst [get_cells -hierarchical -filter "ref_name==fakeram7_64x256"] {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set clock_pin [get_pins [get_full_name $inst]/clk]
  puts $report [format "%-60s hold %6.1f ps, clock at FF %6.1f ps, at SS %6.1f ps" [get_full_name $inst] $worst \
    [sink_latency $clock_pin fast min] [sink_latency $clock_pin slow max]]
}

# core_clk over every sink: registers by region, and the macro clock pins
report_clock_regions $::env(REPORTS_DIR)/5_1_grt_judgment_clock.txt
puts $report ""
puts $report [exec cat $::env(REPORTS_DIR)/5_1_grt_judgment_clock.txt]
foreach corner $::env(CORNERS) {
  set early {}
  set late {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~fake*"] -filter "is_clock==1"] {
    if {[clock_port_of [sta::sta_to_db_pin $pin]] ne "core_clk"} {
      continue
    }
    set value [sink_latency $pin $corner min]
    if {$value ne ""} {
      lappend early $value
      lappend late [sink_latency $pin $corner max]
    }
  }
  if {[llength $early] == 0} {
    utl::error FLW 1121 "No macro clock pin has a latency at $corner."
  }
  puts $report [format "core_clk macro clock pins at %s: %d pins, latency %.1f to %.1f ps" $corner [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $report
puts [exec cat $file]
