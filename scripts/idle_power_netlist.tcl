# Netlist of a database for the power simulation, without taps, fill and decap

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

# A net that shares an instance's name is no legal Verilog. Such nets get a suffix in this session only, which
# leaves every pin name, and so the power annotation, as it is.
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    lappend renamed $name
  }
}
if {$renamed ne ""} {
  puts "Renamed [llength $renamed] nets that share an instance's name: [join [lrange $renamed 0 4] {, }]."
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "Wrote $::env(CHECK_NETLIST) from $::env(CHECK_ODB), leaving out [join $physical {, }]."
