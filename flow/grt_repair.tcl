# slew, load, hold and setup repair on the global routes, one corner and one
# mode a session
#
# The hold stage judges wires by the placement estimate. On run 011's global
# routes the same netlist missed hold by 105.5 ps at SS and 116.3 ps at FF,
# mostly at scan inputs, and nothing repaired it before detailed routing.
# Each session here loads one corner and one mode's constraints, as the hold
# stage does, reads the parasitics of the global routes, repairs hold with
# the hold delay cells, legalizes, routes the changed nets again and writes
# the database for the next session. GRT_REPAIR_STEPS names what a session
# repairs, in the order of the list: slew and load (design), hold, and setup
# with slew and load before and after it. The first session, slow corner in
# func mode, repairs slew and load before any hold cell goes in, and the
# last, slow corner in func mode again, hold and setup. The slew and load
# repair ran in the global route stage's own hook before (run 013), where
# with both corners loaded it took about 30 minutes, against 2.5 minutes
# with one corner on run 011's global routes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/repair_design.tcl

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 980 "repair on the global routes needs exactly one corner, got '$::env(CORNERS)'"
}
set repair_corner $::env(CORNERS)
set mode $::env(GRT_REPAIR_MODE)
set constraints [dict create \
  func [list $::env(FUNC_SDC_FILE) $::env(FUNC_SCAN_SDC_FILE)] \
  shift [list $::env(SHIFT_SDC_FILE)]]
if { ![dict exists $constraints $mode] } {
  utl::error FLW 981 "unknown mode '$mode'"
}

# setup repair moves in the slow-corner func session. On run 011's global
# routes, after the slew and load repair, the repair ran for 7.5 minutes and
# took setup at SS from -241.6 ps to -81.3 ps (TNS -36,920 to -2,913 ps),
# -99.8 ps once the changed nets were routed again.
set setup_moves 200

source $::env(FLOW_DIR)/liberty.tcl
read_session_liberty
read_db $::env(RESULTS_DIR)/$::env(GRT_REPAIR_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
foreach file [dict get $constraints $mode] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if { ![grt::have_routes] } {
  utl::error FLW 982 "$::env(GRT_REPAIR_INPUT).odb holds no global routes"
}
estimate_parasitics -global_routing

# the platform bars every *xp* cell, the hold delay cells among them
set hold_cells [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] { get_name $cell }]
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  if { [lsearch -exact $hold_cells [get_name $cell]] < 0 } {
    lappend barred [get_name $cell]
  }
}
set_dont_use [lsort -unique $barred]

proc repair_summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failing [sta::endpoint_violation_count min]
  utl::info FLW 983 [format "%s, %s corner, %s mode, global routes: worst setup %.1f ps (TNS %.0f ps), worst hold %.1f ps, %d hold endpoints failing, %d slew and %d load misses" \
    $label $::repair_corner $::mode $setup $tns $hold $failing \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set before [llength [get_cells *]]
repair_summary "before"
# a session with setup repair routes again from scratch afterwards: its
# buffer moves and removals left the incremental router with a net whose
# guides missed a moved pin (GRT-0304) and then stopped it on a negative edge
# usage (GRT-0228) in run 016's trial line
set incremental [expr { [lsearch -exact $::env(GRT_REPAIR_STEPS) setup] < 0 }]
if { $incremental } {
  global_route -start_incremental
}
foreach step $::env(GRT_REPAIR_STEPS) {
  switch $step {
    design {
      # with the ordinary buffers only
      set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
      repair_design_all_nets
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    hold {
      # no repair margin beyond the constraints' 8 ps hold uncertainty, as in
      # the hold stage
      repair_timing -hold -hold_margin 0.0 -max_buffer_percent 25 -verbose
    }
    setup {
      # on run 011's global routes the setup repair left 168 pins over the
      # slew limit where the slew and load repair before it had left 37, so
      # slew and load are repaired again after it
      set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
      repair_design_all_nets
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $setup_moves
      repair_design_all_nets
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    default {
      utl::error FLW 985 "unknown repair step '$step'"
    }
  }
}
detailed_placement
check_placement -verbose
if { $incremental } {
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_grt_repair_${repair_corner}_${mode}.rpt
} else {
  source [file join [file dirname [info script]] route_layers.tcl]
  global_route -congestion_iterations 30 -verbose -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_grt_repair_${repair_corner}_${mode}.rpt
}
estimate_parasitics -global_routing
utl::info FLW 984 "[expr { [llength [get_cells *]] - $before }] cells added"
repair_summary "after"

write_db $::env(RESULTS_DIR)/$::env(GRT_REPAIR_OUTPUT).odb
