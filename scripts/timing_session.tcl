# Timing session of one corner: kit views, the block's database, parasitics and functional constraints

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

proc require_file {path} {
  if {![file isfile $path]} {
    utl::error FLW 1100 "Missing file $path."
  }
  return $path
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 1101 "$name is not set."
    }
  }
}

# Kit and macro Liberty of one corner, in the releases the platform configuration names
proc read_corner_libraries {corner} {
  if {$corner ni {SS TT FF}} {
    utl::error FLW 1102 "Corner $corner, expected SS, TT or FF."
  }
  source [require_file $::platform/liberty_suppressions.tcl]
  define_corners $corner
  set folder $::platform/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} $releases {
      read_liberty -corner $corner [require_file $folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release]
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty -corner $corner [require_file $folder/$macro.lib]
  }
}

# Parasitics of the loaded database: CORNER.spef from a folder, else extracted from the routing with the
# kit's one set of rules (sign-off extracts every corner with it), else, only when estimates are allowed,
# estimated from the global routes or the placement. Returns a line for the report.
proc load_parasitics {corner spef_folder allow_estimate work} {
  set ::env(PLATFORM_DIR) $::platform
  source [require_file $::project/flow/layer_rc.tcl]
  if {$spef_folder ne ""} {
    set ::parasitics_again [list read_spef [require_file $spef_folder/$corner.spef]]
    {*}$::parasitics_again
    return "read from $spef_folder/$corner.spef"
  }
  if {[grt::have_detailed_routes]} {
    file mkdir $work/parasitics
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [require_file $::platform/rcx_patterns.rules]
    write_spef $work/parasitics/$corner.spef
    set ::parasitics_again [list read_spef $work/parasitics/$corner.spef]
    {*}$::parasitics_again
    return "extracted from the routing with rcx_patterns.rules into $work/parasitics/$corner.spef"
  }
  if {!$allow_estimate} {
    utl::error FLW 1103 "The database is not routed and no SPEF folder is given; estimates are allowed only on request."
  }
  # Clock wires on M5, as the tree stage estimates them
  set_wire_rc -clock -layer M5
  if {[grt::have_routes]} {
    set ::parasitics_again {estimate_parasitics -global_routing}
    {*}$::parasitics_again
    return "ESTIMATED from the global routes (the database is not routed)"
  }
  set ::parasitics_again {estimate_parasitics -placement}
  {*}$::parasitics_again
  return "ESTIMATED from the placement (the database is not routed)"
}

# Functional constraints as sign-off reads them, with the port budgets against the built tree.
# The parasitics are loaded again afterwards, because the output loads that the constraints set on
# annotated nets are otherwise left out of the delays.
proc read_functional_constraints {} {
  unset -nocomplain ::env(SCRIPTS_DIR)
  set ::clock_tree_built 1
  read_sdc [require_file $::project/constraints/func.sdc]
  set_propagated_clock [all_clocks]
  {*}$::parasitics_again
}
