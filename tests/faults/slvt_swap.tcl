# Every LVT logic cell swapped for its SLVT twin

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 995 "$name has no SLVT twin."
    }
    $inst swapMaster $twin
    incr swapped
  }
}

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
puts "Swapped $swapped LVT cells for SLVT in $::env(FAULT_ODB)."
