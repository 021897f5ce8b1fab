# Macro instances by role, LANE standing for lane a or b

set ::macro_roles {
  value_low  {u_lane_LANE/u_pattern_store/gen_memory\[0\]*}
  value_high {u_lane_LANE/u_pattern_store/gen_memory\[1\]*}
  mask_low   {u_lane_LANE/u_pattern_store/gen_memory\[2\]*}
  mask_high  {u_lane_LANE/u_pattern_store/gen_memory\[3\]*}
  state_low  {u_lane_LANE/u_match_state/gen_half\[0\]*}
  state_high {u_lane_LANE/u_match_state/gen_half\[1\]*}
  fifo_0     {u_fifo_LANE/gen_regfile\[0\]*}
  fifo_1     {u_fifo_LANE/gen_regfile\[1\]*}
  fifo_2     {u_fifo_LANE/gen_regfile\[2\]*}
  fifo_3     {u_fifo_LANE/gen_regfile\[3\]*}
}

proc find_macro {role lane} {
  set pattern [string map [list LANE $lane] [dict get $::macro_roles $role]]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Found [llength $found] macros matching $pattern, expected one."
  }
  return [lindex $found 0]
}
