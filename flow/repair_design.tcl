# slew and load repair over every net, the scan enable's nets too
#
# Each mode holds scan_en constant by case analysis, and repair_design leaves
# a constant net alone, while sign-off counts the slew on it in every mode.
# Run 017's routed database had 506 pins over the slew limit at SS, 430 of
# them the scan enable pins of clock gate copies that the tree stage adds (up
# to 1.08 ns against 0.32); with the case analysis lifted, the same repair on
# that database left 24. The case analysis is lifted for the repair only and
# set again to the mode's value after it.
proc repair_design_all_nets { } {
  set port [get_ports scan_en]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if { $value == "0" || $value == "1" } {
    unset_case_analysis $port
  }
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  if { $value == "0" || $value == "1" } {
    set_case_analysis $value $port
  }
}
