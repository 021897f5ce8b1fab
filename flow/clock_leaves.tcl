# Register clock pins far from their leaf buffer move to the nearest leaf
# buffer of the same clock region (the same gate or tap above them).
#
# The tree builder's clusters reach 60 um across, and a register that timing
# repair or legalisation pushed away stays on its first leaf: one lane B
# match-state flop sat 90 um from its BUFx24 leaf and read a clock transition
# of 93 ps at TT against the specification's 60.

source [file join [file dirname [info script]] clock_report.tcl]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Returns {moved worst_before worst_after}; with apply 0 it only reports
proc regroup_clock_sinks {limit max_fanout apply} {
  set leaves {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    set region [clock_region $iterm]
    if {![dict exists $leaves $region $driver]} {
      dict set leaves $region $driver [list [center_of $driver] $net [llength [$net getITerms]]]
    }
    lappend sinks [list $iterm $region $driver [center_of $inst]]
  }
  set moved 0
  set worst_before 0.0
  set worst_after 0.0
  foreach sink $sinks {
    lassign $sink iterm region driver place
    set distance [distance_between $place [lindex [dict get $leaves $region $driver] 0]]
    set worst_before [expr {max($worst_before, $distance)}]
    if {$distance > $limit} {
      set best $driver
      set best_distance $distance
      dict for {candidate entry} [dict get $leaves $region] {
        lassign $entry centre net fanout
        set candidate_distance [distance_between $place $centre]
        if {$candidate_distance < $best_distance - 5.0 && $fanout < $max_fanout} {
          set best $candidate
          set best_distance $candidate_distance
        }
      }
      if {$best ne $driver} {
        incr moved
        if {$apply} {
          lassign [dict get $leaves $region $best] centre net fanout
          $iterm disconnect
          $iterm connect $net
          dict set leaves $region $best [list $centre $net [expr {$fanout + 1}]]
        }
        utl::info FLW 949 [format "%s: clock pin %.1f um from its leaf buffer %s, %.1f um from %s." \
          [[$iterm getInst] getName] $distance [$driver getName] $best_distance [$best getName]]
      }
      set distance $best_distance
    }
    set worst_after [expr {max($worst_after, $distance)}]
  }
  return [list $moved $worst_before $worst_after]
}
