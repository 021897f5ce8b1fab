# Scan flops in place of plain flops

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "The scan_en port drives no net."
}

# odb keeps no instance across a change of pins, so each flop is created
# anew under its own name, with its nets, and SE on scan_en. SI stays open
# until the chains are stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "$master_name has no scan twin."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$scan_master getName]"
}

dict for {change count} $swapped {
  utl::info FLW 912 "Scan replace $change: $count"
}

# Any other register left plain has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] ne "NULL" && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
      && [$inst findITerm RESETN] eq "NULL" && ![$master isBlock]} {
    utl::error FLW 913 "Register [$inst getName] ([$master getName]) cannot be scanned."
  }
}

# The constraints in memory still hold the replaced flops' old objects, and
# would be written with empty lists, so read them anew
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
