# Scan chains stitched by location, one clock domain per chain

source [file join [file dirname [info script]] clock_domains.tcl]

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LENGTH)
set band_height 5.4

proc port_bits {name} {
  set bits {}
  while {[set bterm [[ord::get_db_block] findBTerm "$name\[[llength $bits]\]"]] ne "NULL"} {
    lappend bits $bterm
  }
  return $bits
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set test_mode [[$block findBTerm test_mode] getNet]

# Chains of a domain take columns of equal count, and snake through rows of
# band_height inside their column.
set chains {}
dict for {clock registers} [register_domains] {
  set flops {}
  foreach inst $registers {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [concat $inst [centre $inst]]
    }
  }
  if {$flops eq ""} {
    continue
  }
  if {$clock eq ""} {
    utl::error FLW 920 "[llength $flops] scan flops have no clock port."
  }
  set count [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
  set flops [lsort -real -index 1 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set rows {}
    foreach flop [lrange $flops $first $last] {
      dict lappend rows [expr {int([lindex $flop 2] / $band_height)}] $flop
    }
    set order {}
    set direction -increasing
    foreach row [lsort -integer [dict keys $rows]] {
      foreach flop [lsort -real $direction -index 1 [dict get $rows $row]] {
        lappend order [lindex $flop 0]
      }
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }

    # A chain must not end on a synchronizer's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *sync_first* [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list $clock $order]
  }
}

if {[llength $chains] > [llength $scan_inputs]} {
  utl::error FLW 921 "The flops need [llength $chains] scan chains, the top has [llength $scan_inputs] scan ports."
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set index 0
foreach chain $chains {
  lassign $chain clock order

  # Scan input to the first flop, each flop's QN to the next flop's SI
  set scan_in [lindex $scan_inputs $index]
  set previous [net_of $scan_in [$scan_in getName]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The scan output was tied low; test_mode now gates the chain's last flop onto it
  set scan_out [lindex $scan_outputs $index]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set ties {}
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $tie_net
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
    }
  }
  set output_net [odb::dbNet_create $block "[$scan_out getName]_gated"]
  $scan_out connect $output_net
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $output_net
  set last_box [[lindex $order end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  puts $report "$index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report
utl::info FLW 922 "Stitched $index scan chains on [llength $scan_inputs] scan ports, see scan_chains.txt."
