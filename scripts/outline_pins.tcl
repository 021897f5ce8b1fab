# Die, core and pin boxes of a block, in database units, as the pin map lists them

proc box_edge {box die} {
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

# One row per die, core and pin box: kind name direction edge layer left bottom right top.
# A pin without a box gives one row with the edge unplaced and no layer or box.
proc outline_pin_rows {block} {
  set die [$block getDieArea]
  set rows {}
  foreach {kind area} [list die $die core [$block getCoreArea]] {
    lappend rows [list $kind [$block getName] {} {} {} [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
  foreach name $names {
    set bterm [$block findBTerm $name]
    set kind [string tolower [$bterm getSigType]]
    set direction [string tolower [$bterm getIoType]]
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [box_edge $box $die] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes eq ""} {
      set boxes [list {unplaced {} {} {} {} {}}]
    }
    foreach box [lsort -dictionary $boxes] {
      lappend rows [list $kind $name $direction {*}$box]
    }
  }
  return $rows
}

# Decimals that give a length in microns to the database unit
proc micron_digits {} {
  return [expr {int(ceil(log10([[ord::get_db_tech] getDbUnitsPerMicron])))}]
}

proc row_microns {row} {
  set digits [micron_digits]
  set fields [lrange $row 0 4]
  foreach value [lrange $row 5 8] {
    if {$value eq ""} {
      lappend fields {}
    } else {
      lappend fields [format "%.${digits}f" [ord::dbu_to_microns $value]]
    }
  }
  return $fields
}
