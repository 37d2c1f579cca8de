# clock tree
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUFFER   = BUFx12_ASAP7_75t_SL
# the chain that balances the clk_core tree against the divided trees
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# the tree is built without the tool's own rule on its root nets, because
# timing repair on such nets stops with ODB-0445. The post-tree hook puts the
# trunk rule on instead. Leaf clusters stay within 40 um, since a 60 um
# cluster gave one leaf net 131 ps of wire delay.
# the clock gates' copies are the builder's macro sinks, clustered like the
# registers. The builder's -balance_levels is obsolete in this release
# (CTS-0132) and is not given.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets \
                  -macro_clustering_size 24 -macro_clustering_max_diameter 40 \
                  -buf_list $(CTS_BUFFER) -root_buf $(CTS_BUFFER) -apply_ndr none
# the buffer at the clk_core pin, and the clock gates, one copy for each
# group of at most CLOCK_GATE_MAX_SINKS neighbouring registers
export CLOCK_PIN_BUFFER     = BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_CELL      = ICGx5_ASAP7_75t_SL
export CLOCK_GATE_MAX_SINKS = 24
export CLOCK_GATE_STRONG_CELL  = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_STRONG_SINKS = 20
# the buffer that drives each group of ungated registers, like a gate copy
export CLOCK_GROUP_BUFFER   = BUFx4f_ASAP7_75t_SL
# groups earlier than this percentile of their clock's group arrivals are
# trimmed with chains of CLOCK_DELAY_BUFFER, first taken as CLOCK_TRIM_DELAY ps
export CLOCK_TRIM_PERCENTILE = 90
export CLOCK_TRIM_DELAY      = 20
# the divided clocks' registers are clocked this many ps after clk_core's,
# and clk_core is delayed only for a divided clock later than the maximum.
# Every ps of lag adds to the divided clocks' insertion delay, which is
# further from its target than clk_core's
export DIVIDED_CLOCK_LAG     = 20
export DIVIDED_CLOCK_LAG_MAX = 60
# slew and load margins of every repair_design, from placement on
# run 011 placed at -29.5 ps and read -589.2 ps on its global routes, mostly on
# nets over the slew and load limits that placement repair had passed at the
# placement estimate, so repair keeps a fifth of each limit in hand
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
# ports are constrained against the mean arrival of the built tree, so timing
# is repaired only after the post-tree hook has read the constraints again
export SKIP_CTS_REPAIR_TIMING = 1
# setup repair moves in the hold stage's slow-corner sessions. With both
# corners loaded a move took 13 to 30 s (runs 011 and 013), with one corner
# about a second.
export HOLD_SETUP_REPAIR_MOVES = 100
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# the platform bars every *xp* cell, the hold buffers among them. Repair may
# use these again after the tree is built.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R \
                          HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L

# the macros are clocked this far ahead of the divided clocks' registers,
# in ps, as a margin for their hold
export MACRO_CLOCK_ADVANCE = 40

# report_checks -from a port never ends once the root mux's select lies ahead
# of the reference pin of the port constraints
export SKIP_REPORT_METRICS = 1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# the flow's own repair here loads both corners, under which each setup move
# takes 13 s or more, so the repair on the global routes is a stage of its
# own with one corner a session
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route and fill
# decap cells added after routing break spacing to the wires beside them
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# repair on the routed database
# setup repair iterations in its last session, slow corner in func mode; run
# 018's 100 took the session from -114.6 to -43.9 ps, 70 endpoints left
export ECO_SETUP_REPAIR_MOVES  = 200
# the router's first three passes route only the nets that lost their wires,
# the passes after them the windows with violations, until the layout is
# clean or this many passes. One pass left 689 violations on run 017's
# database. The repair's own route stops after 20 passes: in runs 019 and 020
# it came to 2 violations by about its 17th pass, and its later passes made
# the layout worse again (163 violations after 64 passes in run 020, 47
# minutes), which the second route then had to clear. The second route runs
# to the router's own limit of 64 passes, as the route stage does.
export ECO_ROUTE_END_ITERATION = 20
export ECO_CLEAN_END_ITERATION = 64
# a detailed route that stops on a pin without an access point (DRT-1231) is
# started again with the wires taken off every net of the cells within this
# many microns of the pin's cell, at most this many times in all
export ECO_ROUTE_CLEAR_MARGIN  = 1.0
export ECO_ROUTE_ATTEMPTS      = 4

# finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
