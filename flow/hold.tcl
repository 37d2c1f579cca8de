# hold repair after the clock tree, one corner and one mode a session
#
# With both corners loaded, a divided clock takes the slow corner's delay up
# to its divider gate at the fast corner too, which shows hold misses on the
# crossings that do not exist at either corner alone. Each session here loads
# one corner and one mode's constraints, repairs hold with the hold delay
# cells, and writes the database for the next session. HOLD_STEPS names what
# a session repairs: setup (with slew and load), hold, or both in that order
# of the list. The first session repairs setup at the slow corner before any
# hold cell goes in, and the last, slow corner in func mode, both.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/repair_design.tcl

if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 940 "hold repair needs exactly one corner, got '$::env(CORNERS)'"
}
set hold_corner $::env(CORNERS)
set mode $::env(HOLD_MODE)
set constraints [dict create \
  func [list $::env(FUNC_SDC_FILE) $::env(FUNC_SCAN_SDC_FILE)] \
  shift [list $::env(SHIFT_SDC_FILE)]]
if { ![dict exists $constraints $mode] } {
  utl::error FLW 941 "unknown mode '$mode'"
}

source $::env(FLOW_DIR)/liberty.tcl
read_session_liberty
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires are estimated on M5, where the tree runs, as in the tree stage
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
foreach file [dict get $constraints $mode] {
  read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the platform bars every *xp* cell, the hold delay cells among them
set hold_cells [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] { get_name $cell }]
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  if { [lsearch -exact $hold_cells [get_name $cell]] < 0 } {
    lappend barred [get_name $cell]
  }
}
set_dont_use [lsort -unique $barred]

proc hold_summary { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failing [sta::endpoint_violation_count min]
  utl::info FLW 942 [format "%s, %s corner, %s mode: worst setup %.1f ps, worst hold %.1f ps, %d hold endpoints failing" \
    $label $::hold_corner $::mode [expr { $setup }] [expr { $hold }] $failing]
}

set before [llength [get_cells *]]
hold_summary "before"
# no repair margin beyond the constraints' 8 ps hold uncertainty. With the
# flow's 10 ps (HOLD_SLACK_MARGIN) the fast-corner session put 10,186 delay
# cells into run 009, about 7,700 of them on scan links whose slack lay
# between 0 and 10 ps; without it the same database took 3,464 (run 012),
# and the margin did not keep run 009's routed hold misses of -129 ps away.
set hold_margin 0.0
foreach step $::env(HOLD_STEPS) {
  switch $step {
    hold {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25 -verbose
    }
    setup {
      # slew and load limits first: the first whole sign-off run found 557
      # pins over the slew limit at SS and two drivers over their load limit,
      # none of which any stage after placement had repaired
      # with the ordinary buffers only
      set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
      repair_design_all_nets
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(HOLD_SETUP_REPAIR_MOVES)
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    default {
      utl::error FLW 944 "unknown repair step '$step'"
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 943 "[expr { [llength [get_cells *]] - $before }] cells added"
hold_summary "after"

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
