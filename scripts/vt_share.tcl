# Threshold-voltage flavors of the standard cells

set maximum_slvt 35.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set counts {R 0 L 0 SL 0}
set unknown {}
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr excluded
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr unknown $master
  }
}

if {[dict size $unknown] > 0} {
  utl::error FLW 990 "Cells of no known flavor: [dict keys $unknown], on $::env(CHECK_ODB)."
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  utl::error FLW 991 "No standard cell in $::env(CHECK_ODB)."
}

foreach {flavor name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavor]
  puts [format "%-5s %6d cells (%.1f%%)" $name $count [expr {100.0 * $count / $total}]]
}
puts "Not counted: $excluded macros, taps, fill and decap."
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $maximum_slvt} {
  utl::error FLW 992 [format "%.1f%% of %d cells are SLVT, at most %.0f%% are allowed, on %s." \
    $share $total $maximum_slvt $::env(CHECK_ODB)]
}
puts [format "PASS: %.1f%% of %d cells are SLVT, at most %.0f%% allowed." $share $total $maximum_slvt]
