# Before detailed route: clock nets on M4 to M7, the layers that the tree's
# wire estimate stands for. The trunk and the two lane driver nets carry the
# rule clock_spaced (twice the spacing, the normal width) from the tree on, so
# that global and detailed route plan and draw them alike.

set block [ord::get_db_block]
set spaced 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_spaced"} {
    incr spaced
  }
}
if {$spaced != 3} {
  utl::error FLW 963 "$spaced nets had the rule clock_spaced, expected the trunk and two lane driver nets."
}
utl::info FLW 964 "$spaced clock nets routed at twice the spacing and the normal width."
set_routing_layers -clock M4-M7
