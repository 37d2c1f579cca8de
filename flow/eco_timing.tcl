# constraints and timing summary of the repair on the routed database, shared
# by its repair sessions and its routing session
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 990 "repair on the routed database needs exactly one corner, got '$::env(CORNERS)'"
}
set ::eco_corner $::env(CORNERS)
set ::mode $::env(ECO_MODE)
set ::eco_constraints [dict create \
  func [list $::env(FUNC_SDC_FILE) $::env(FUNC_SCAN_SDC_FILE)] \
  shift [list $::env(SHIFT_SDC_FILE)]]
if { ![dict exists $::eco_constraints $::mode] } {
  utl::error FLW 991 "unknown mode '$::mode'"
}

# the mode's constraints on the loaded database, with the clocks propagated
proc eco_read_constraints { mode } {
  set ::clock_tree_built 1
  foreach file [dict get $::eco_constraints $mode] {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
}

proc eco_summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  utl::info FLW 992 [format "%s, %s corner, %s mode: worst setup %.1f ps (TNS %.0f ps, %d endpoints), worst hold %.1f ps (TNS %.0f ps, %d endpoints), %d slew and %d load misses" \
    $label $::eco_corner $::mode $setup $tns [sta::endpoint_violation_count max] $hold $hold_tns \
    [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
