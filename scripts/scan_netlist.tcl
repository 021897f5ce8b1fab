# Netlist of a database for the scan shift simulation

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Taps, fill and decap have no signal pins and no model
set removed 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $::env(CHECK_NETLIST)
puts "Wrote $::env(CHECK_NETLIST) from $::env(CHECK_ODB), without $removed physical cells."
