# Before detailed route: the trunk and lane driver nets keep twice the spacing
# but take the normal width. Global route plans them at twice the width and
# spacing (rule clock_wide, set with the tree); drawn at that width, their bends
# and vias on M4 and M5 broke the platform's rect-only rule (30 markers that
# stayed through iterations 13 to 17 of detailed route, with the router at
# 7 minutes an iteration).

set block [ord::get_db_block]
create_ndr -name clock_spaced -spacing {M4:M7 *2}
set spaced 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_wide"} {
    assign_ndr -ndr clock_spaced -net [$net getName]
    incr spaced
  }
}
if {$spaced != 3} {
  utl::error FLW 963 "$spaced nets had the rule clock_wide, expected the trunk and two lane driver nets."
}
utl::info FLW 964 "$spaced clock nets routed at twice the spacing and the normal width."
