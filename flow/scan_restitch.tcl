# Scan chains stitched again on the built clock tree, by clock leaf
#
# Sourced by clock_repair.tcl once the tree is built and balanced and before
# its hold repair. Global placement stitched the chains by location, before the
# tree existed, so that neighbouring flops on different leaves, branches or
# regional gates followed each other, and each such shift path took hold
# buffers. Here each clock domain's scan flops are ordered by a walk of the
# built tree from the clock port: a node's own flops first, then its child
# buffers and gates, each time the one nearest to the last flop taken, and the
# flops of one leaf net in nearest-neighbour order. The walk then leaves a leaf
# only when its flops are taken, and a branch or gate only when its leaves are.
# The domain's walk is cut into the same number of chains of the same lengths
# as global placement's stitch, on the same scan ports, so the chain table of
# the interface and integration notes stands.
#
# Each flop's SI joins the net of its predecessor's QN (the first flop's joins
# the net that the chain's scan input drives), and each chain's scan-out gate
# takes the new last flop. Buffers that placement had put on the old scan
# connections and that now drive nothing are removed.

source [file join [file dirname [info script]] clock_domains.tcl]

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Index of the item {key {x y}} nearest to a point
proc restitch_nearest {items cursor} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set distance [restitch_distance $cursor [lindex $item 1]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Nearest-neighbour order of items {key {x y}} from a start point; returns {keys end_point}
proc restitch_tour {items start} {
  set order {}
  set cursor $start
  while {[llength $items] > 0} {
    set best [restitch_nearest $items $cursor]
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set cursor [lindex $item 1]
  }
  return [list $order $cursor]
}

# Clock input of a tree cell: CLK of a gate, else its only input
proc restitch_clock_input {inst} {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return $clock
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Driving instance of the net on a clock pin, "" at a port
proc restitch_parent {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc restitch_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk of the subtree below a tree node; appends flops to the global order
proc restitch_walk {node cursor} {
  upvar #0 restitch_children children restitch_flops flops restitch_order order
  # Own flops in nearest-neighbour order
  if {[dict exists $flops $node]} {
    set items {}
    foreach flop [dict get $flops $node] {
      lappend items [list $flop [restitch_centre $flop]]
    }
    lassign [restitch_tour $items $cursor] keys cursor
    lappend order {*}$keys
  }
  # Then the children, each time the nearest
  if {[dict exists $children $node]} {
    set items {}
    foreach child [dict get $children $node] {
      lappend items [list $child [restitch_centre $child]]
    }
    while {[llength $items] > 0} {
      set best [restitch_nearest $items $cursor]
      set child [lindex [lindex $items $best] 0]
      set items [lreplace $items $best $best]
      set cursor [restitch_walk $child $cursor]
    }
  }
  return $cursor
}

proc restitch_chains {} {
  global restitch_children restitch_flops restitch_order
  set block [ord::get_db_block]
  set chain_limit $::env(SCAN_CHAIN_LENGTH)
  set report_file $::env(REPORTS_DIR)/scan_chains.txt

  # The chains of global placement: the source net of each chain's first SI and its count per domain
  set placed [open $report_file]
  set lines [split [string trim [read $placed]] "\n"]
  close $placed
  file copy -force $report_file $::env(REPORTS_DIR)/scan_chains_placed.txt
  set old_chains {}
  foreach line [lrange $lines 1 end] {
    # Names carry backslashes before their brackets, so the line is split, not read as a list
    lassign [regexp -all -inline {\S+} $line] index clock count first last
    set first_inst [$block findInst $first]
    if {$first_inst eq "NULL"} {
      utl::error FLW 1100 "Chain $index's first flop $first is not in the database."
    }
    set source [[$first_inst findITerm SI] getNet]
    if {$source eq "NULL"} {
      utl::error FLW 1101 "Chain $index's first flop $first has no scan input net."
    }
    dict lappend old_chains $clock [list $index $source]
  }

  set scan_outputs {}
  for {set bit 0} {[set bterm [$block findBTerm "scan_out\[$bit\]"]] ne "NULL"} {incr bit} {
    lappend scan_outputs $bterm
  }

  set new_chains {}
  set crossings [dict create leaf 0 branch 0 region 0]
  dict for {clock registers} [register_domains] {
    set scan_flops {}
    foreach inst $registers {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
      }
    }
    if {[llength $scan_flops] == 0} {
      continue
    }
    if {![dict exists $old_chains $clock]} {
      utl::error FLW 1102 "Clock $clock has scan flops but no chain of global placement."
    }

    # The tree above the domain's scan flops
    set restitch_children {}
    set restitch_flops {}
    set roots {}
    set leaf_of {}
    foreach flop $scan_flops {
      set leaf [restitch_parent [$flop findITerm CLK]]
      if {$leaf eq ""} {
        set leaf PORT
      }
      dict set leaf_of $flop $leaf
      dict lappend restitch_flops $leaf $flop
    }
    set seen {}
    foreach node [dict keys $restitch_flops] {
      set child $node
      while {$child ne "PORT" && ![dict exists $seen $child]} {
        dict set seen $child 1
        set input [restitch_clock_input $child]
        set parent [expr {$input eq "NULL" ? "" : [restitch_parent $input]}]
        if {$parent eq ""} {
          set parent PORT
        }
        dict lappend restitch_children $parent $child
        set child $parent
      }
    }

    # The walk from the clock port
    set restitch_order {}
    set port [$block findBTerm $clock]
    set start [list 0 0]
    if {$port ne "NULL"} {
      set box [$port getBBox]
      set start [list [$box xMin] [$box yMin]]
    }
    # The port has no place of its own: its flops and children start from its pin
    restitch_walk PORT $start
    if {[llength $restitch_order] != [llength $scan_flops]} {
      utl::error FLW 1103 "The walk of $clock's tree took [llength $restitch_order] of [llength $scan_flops] scan flops."
    }

    # Same chain count and lengths as global placement's stitch
    set count [expr {([llength $restitch_order] + $chain_limit - 1) / $chain_limit}]
    set old [dict get $old_chains $clock]
    if {$count != [llength $old]} {
      utl::error FLW 1104 "$clock needs $count chains, global placement stitched [llength $old]."
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * [llength $restitch_order] / $count}]
      set last [expr {($chain + 1) * [llength $restitch_order] / $count - 1}]
      set order [lrange $restitch_order $first $last]
      # A chain must not end on a synchronizer's first stage
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_first* [[lindex $order $index] getName]]} {
          break
        }
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      lassign [lindex $old $chain] index source
      lappend new_chains [list $index $clock $source $order]

      # Where consecutive flops change leaf, branch (the leaf's parent) or region
      set previous ""
      foreach flop $order {
        if {$previous ne ""} {
          set a [dict get $leaf_of $previous]
          set b [dict get $leaf_of $flop]
          if {$a ne $b} {
            set region_a [clock_region [$previous findITerm CLK]]
            set region_b [clock_region [$flop findITerm CLK]]
            set parent_a [expr {$a eq "PORT" ? "" : [restitch_parent [restitch_clock_input $a]]}]
            set parent_b [expr {$b eq "PORT" ? "" : [restitch_parent [restitch_clock_input $b]]}]
            if {$region_a ne $region_b} {
              dict incr crossings region
            } elseif {$parent_a ne $parent_b} {
              dict incr crossings branch
            } else {
              dict incr crossings leaf
            }
          }
        }
        set previous $flop
      }
    }
  }

  # The new connections: every SI first leaves its net
  set old_loads {}
  foreach chain $new_chains {
    lassign $chain index clock source order
    foreach flop $order {
      set si [$flop findITerm SI]
      set net [$si getNet]
      if {$net ne "NULL"} {
        dict set old_loads [$net getName] $net
      }
      $si disconnect
    }
  }
  set report [open $report_file w]
  puts $report "chain clock flops first last"
  foreach chain [lsort -integer -index 0 $new_chains] {
    lassign $chain index clock source order
    set previous $source
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $previous
      }
    }
    # The scan-out gate takes the new last flop
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} {
      utl::error FLW 1105 "Chain $index has no scan-out gate scan_out_gate_$index."
    }
    set gate_input [$gate findITerm A]
    set old_net [$gate_input getNet]
    if {$old_net ne "NULL"} {
      dict set old_loads [$old_net getName] $old_net
    }
    $gate_input disconnect
    $gate_input connect $previous
    puts $report "$index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  close $report

  # Buffers left without loads on the old scan connections go, up their chains
  set removed 0
  set queue [dict values $old_loads]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend queue $input
    }
  }
  utl::info FLW 1106 [format "Restitched %d scan chains by clock leaf: %d leaf, %d branch and %d region crossings; %d buffers of the old connections removed." \
    [llength $new_chains] [dict get $crossings leaf] [dict get $crossings branch] [dict get $crossings region] $removed]
}
