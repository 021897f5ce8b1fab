# Macro rows and channel keep-outs

# ORFS may source this file inside a procedure
global core_left core_bottom core_right core_top
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

source [file join [file dirname [info script]] macro_roles.tcl]

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc signal_pin_count {master_name} {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

lassign [master_size fakeram7_64x256] sram_width sram_height
lassign [master_size fakeregfile_32x46] state_width state_height
lassign [master_size fakeregfile_64x64] fifo_width fifo_height

# Channel widths from the pins that face each other. About half of the
# nets end on cells in the channel and the rest turn out of it on M5 or M7,
# so each pin gets half an M5 track (0.024 um) of width.
set track_share 0.024
set compare_pins [expr {2 * [signal_pin_count fakeram7_64x256]}]
set compare_channel [expr {$compare_pins * $track_share}]
set fifo_pins [expr {2 * [signal_pin_count fakeregfile_64x64]}]
set fifo_channel [expr {$fifo_pins * $track_share}]
utl::info FLW 902 [format "Compare channel %.1f um for %d pins, FIFO channel %.1f um for %d pins." \
  $compare_channel $compare_pins $fifo_channel $fifo_pins]

set lane_width [expr {4 * $sram_width + 2 * $compare_channel}]
set spine_width [expr {$core_right - $core_left - 2 * $lane_width}]
if {$spine_width < 10} {
  utl::error FLW 903 [format "The two lanes' macro rows need %.1f um, the core is %.1f um wide." \
    [expr {2 * $lane_width}] [expr {$core_right - $core_left}]]
}

# Lane A is laid out from the west edge, lane B mirrors it about the centre line.
# place_macro puts the pins on the M4 tracks, which can push a macro at the
# core's edge over it by a few nanometres: step it back by one track.
proc place_mirrored {inst lane x y width orientation} {
  global core_left core_right core_top
  if {$lane eq "b"} {
    set x [expr {$core_left + $core_right - $x - $width}]
    set orientation [dict get {R0 MY MY R0} $orientation]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMax]] > $core_top} {
    set y [expr {$y - 0.048}]
  }
  if {[ord::dbu_to_microns [$box xMax]] > $core_right} {
    set x [expr {$x - 0.048}]
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Pattern SRAMs flush with the south edge, value and mask facing across the compare channel
foreach lane {a b} {
  set x $core_left
  foreach half {low high} {
    set value [find_macro value_$half $lane]
    set mask [find_macro mask_$half $lane]
    set state [find_macro state_$half $lane]
    place_mirrored $value $lane $x $core_bottom $sram_width MY
    set channel_left [expr {$x + $sram_width}]
    set x [expr {$channel_left + $compare_channel}]
    place_mirrored $mask $lane $x $core_bottom $sram_width R0
    set x [expr {$x + $sram_width}]

    # The state register file stands in the channel's upper end, next to the SRAMs' address pins
    set state_x [expr {$channel_left + ($compare_channel - $state_width) / 2}]
    place_mirrored $state $lane $state_x [expr {$core_bottom + $sram_height - $state_height}] $state_width R0
  }
}

# FIFO register files in the lane's outer north corner, two face-to-face pairs
# back to back, so that the middle of the north row stays free of macros for the
# entry table
set mouth_depth 5.4
foreach lane {a b} {
  set x $core_left
  set y [expr {$core_top - $fifo_height}]
  foreach {west east} {fifo_0 fifo_1 fifo_2 fifo_3} {
    place_mirrored [find_macro $west $lane] $lane $x $y $fifo_width MY
    set channel_left [expr {$x + $fifo_width}]
    set x [expr {$channel_left + $fifo_channel}]
    place_mirrored [find_macro $east $lane] $lane $x $y $fifo_width R0
    set x [expr {$x + $fifo_width}]

    # Soft keep-out over the pin channel and its mouth, where the read data turn south
    if {$lane eq "b"} {
      set channel_left [expr {$core_left + $core_right - $channel_left - $fifo_channel}]
    }
    set keepout [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_left] [ord::microns_to_dbu [expr {$y - $mouth_depth}]] \
      [ord::microns_to_dbu [expr {$channel_left + $fifo_channel}]] [ord::microns_to_dbu $core_top]]
    $keepout setSoft
  }
}
