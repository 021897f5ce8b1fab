# Frozen pins. Every signal pin is placed at its box in the pin map (PIN_MAP_FILE, constraints/pin_map.csv), held
# FIRM so that the I/O placer places none, because the I/O placer alone puts the test ports on the south edge next
# to the cells that they reach, and a changed netlist moved 52 of them by up to 17 um. With PIN_MAP_FILE empty the
# regions below place the pins instead, as they did for the pin map at RTL freeze (make pin_map FLOW_PIN_MAP=).

proc place_pins_from_map {file} {
  set block [ord::get_db_block]
  set input [open $file]
  set placed 0
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "kind,*" $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 9} {
      utl::error FLW 1150 "Pin map line not understood: $line"
    }
    lassign $fields kind name direction edge layer left bottom right top
    if {$kind ne "signal"} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 1151 "Pin $name of the pin map is no port of [$block getName]."
    }
    if {[llength [$bterm getBPins]] != 0} {
      utl::error FLW 1152 "Pin $name has more than one box in the pin map, or was placed before."
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] \
      -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]] -placed_status
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
    incr placed
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
      utl::error FLW 1153 "Signal pin [$bterm getName] is not in the pin map $file."
    }
  }
  utl::info FLW 1154 "$placed signal pins placed from the pin map [file tail $file] and held."
}

if {[info exists ::env(PIN_MAP_FILE)] && $::env(PIN_MAP_FILE) ne ""} {
  place_pins_from_map $::env(PIN_MAP_FILE)
  return
}

# Pin regions by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set centre [expr {($die_left + $die_right) / 2}]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# Taps on the north edge, each half of a bus right above the FIFO register
# file pair that stores it, in the order of the register files' bits
source [file join [file dirname [info script]] macro_roles.tcl]

proc pair_span {west east lane} {
  set left {}
  set right {}
  foreach role [list $west $east] {
    set box [[find_macro $role $lane] getBBox]
    lappend left [ord::dbu_to_microns [$box xMin]]
    lappend right [ord::dbu_to_microns [$box xMax]]
  }
  return [format "top:%.2f-%.2f" [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

foreach {tap lane clock reset} {tapa a rxa_clk rxa_rst_n tapb b rxb_clk rxb_rst_n} {
  set low_half [concat [bus_bits ${tap}_data 0 127] [port_names ${tap}_dw_valid*] ${tap}_start ${tap}_end ${tap}_valid]
  set high_half [bus_bits ${tap}_data 128 255]
  if {$lane eq "b"} {
    set low_half [lreverse $low_half]
    set high_half [lreverse $high_half]
  }
  set_io_pin_constraint -region [pair_span fifo_0 fifo_1 $lane] -pin_names $low_half -group -order
  set_io_pin_constraint -region [pair_span fifo_2 fifo_3 $lane] -pin_names $high_half -group -order
  regexp {top:([\d.]+)-([\d.]+)} [pair_span fifo_1 fifo_2 $lane] -> left right
  set middle [expr {($left + $right) / 2}]
  set_io_pin_constraint -region [span top [expr {$middle - 3}] [expr {$middle + 3}]] -pin_names [list $clock $reset]
}

# Core clock at the head of the spine
set_io_pin_constraint -region [span top [expr {$centre - 6}] [expr {$centre + 6}]] -pin_names {core_clk core_rst_n}

# Trigger in the middle of the south edge, test ports along the rest of it
set_io_pin_constraint -region [span bottom [expr {$centre - 10}] [expr {$centre + 10}]] -pin_names [port_names trig_*]
set_io_pin_constraint -region [span bottom $die_left $die_right] \
  -pin_names [concat test_mode scan_en [port_names scan_in*] [port_names scan_out*]]

# Ring on the side edges, between the pattern SRAMs and the FIFO register files
set ring_bottom [expr {$die_bottom + $sram_height + 4}]
set ring_top [expr {[ord::dbu_to_microns [[[find_macro fifo_0 a] getBBox] yMin]] - 2}]
set_io_pin_constraint -region [span left $ring_bottom $ring_top] -pin_names [concat ring_clk ring_rst_n [port_names ring_in*]]
set_io_pin_constraint -region [span right $ring_bottom $ring_top] -pin_names [port_names ring_out*]
