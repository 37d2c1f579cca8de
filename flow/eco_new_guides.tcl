# global routes of every signal net of a routed database, for the repair on
# the routed database (see its script): the database is read, every signal
# net's wires are removed in this session only, every net is routed globally
# and the guides are written to ECO_NEW_GUIDES_FILE. The database on disk is
# left as it is.
read_db $::env(ECO_NEW_GUIDES_DB)
source $::env(FLOW_DIR)/route_layers.tcl
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 985 "$cleared nets without their wires in this session"
global_route -congestion_report_file $::env(ECO_NEW_GUIDES_REPORT)
write_guides $::env(ECO_NEW_GUIDES_FILE)
