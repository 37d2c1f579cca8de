# every clock pin of a register, latch, clock gate or macro has a net
proc check_clock_pins { block stage } {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 812 "$stage: [llength $open] clock pins without a net, the first [lindex $open 0]"
  }
  utl::info FLW 813 "$stage: every clock pin has a net"
}
