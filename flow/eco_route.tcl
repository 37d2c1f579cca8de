# detailed route of the repair on the routed database, in a session of its own
#
# The last repair session writes its database with the changed nets globally
# routed and calls this script in a child session. A detailed_route call that
# stops on an error leaves the database in memory without the wires of any
# net (run 018), so the repair session keeps its own database intact and runs
# the router here: on an error this session ends without writing anything,
# and the repair session can run it again on a corrected input.
#
# In: ECO_ROUTE_DB, the database to route; ECO_OUTPUT, the stage name that
# the routed database, its violation report and its parasitics take.
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
read_session_liberty
read_db $::env(ECO_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
set violations [[$block findMarkerCategory DRC] getMarkerCount]

# nets left without wires
# the router counts no violation on a net that it did not route: run 020's
# second route ended at 0 violations with 51 signal nets without wires, which
# sign-off's lvs found open in the stream. Each such net is added to the
# violation report in the router's own form, so that the report is not empty
# and the second route takes the net up again.
set unrouted 0
set out [open $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt a]
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] != "NULL" } {
    continue
  }
  set boxes [concat [lmap term [$net getITerms] { [$term getInst] getBBox }] \
    [lmap term [$net getBTerms] { $term getBBox }]]
  if { [llength $boxes] < 2 } {
    continue
  }
  set units [$block getDbUnitsPerMicron]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  puts $out "violation type: Unrouted net"
  puts $out "\tsrcs: net:[$net getName]"
  puts $out [format "\tbbox = (%.3f, %.3f) - (%.3f, %.3f) on Layer -" \
    [expr { double($x0) / $units }] [expr { double($y0) / $units }] \
    [expr { double($x1) / $units }] [expr { double($y1) / $units }]]
  incr unrouted
}
close $out
utl::info FLW 999 "$violations detailed route violations after the repair, and $unrouted signal nets without wires"

# fill after the routing, as in the route stage: with the fill cells in place
# the router counted 4,155,978 violations in its first pass over the routed
# database of run 016's trial line and grew past 32 GB
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# timing on the new routes, whose extraction the next stage reads; the
# database is written before extraction, which rewrites every net's wires.
# The constraints are read after the parasitics, since they choose the
# register that the port budgets count from on the timing loaded then (see
# the repair sessions' script).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).spef
eco_read_constraints $::env(ECO_MODE)
eco_summary "after"
