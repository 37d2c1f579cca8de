# hold delay moved from an input's stem to the registers whose hold needs it,
# for the repair on the routed database
#
# Hold repair puts the delay for an input's hold-critical loads between the
# port and its port buffer, where every load of the input carries it. On the
# last session's routed database of run 020, all 109 endpoints that missed
# setup at SS were reached from input ports through 44.7 to 168.8 ps of such
# hold cells (fab_rx_hdr[101] to u_fabric_rx.receive_data[81]: an HB4xp67 and
# two BUFx4, 170 ps, for the hold of u_fabric_rx.np_hdr[*] at FF), and setup
# repair may not remove a buffer that a port drives.
#
# The first setup session at SS removes those cells on every input whose
# setup misses at SS, and writes the setup slack at SS of each register data
# pin within ECO_STEM_SETUP_WINDOW of missing. The fast-corner hold sessions
# after it put a delay cell ahead of each data pin whose hold misses, where
# that file gives the pin ECO_STEM_SETUP_FACTOR times the miss of setup slack
# at SS (a cell's delay at SS is about twice its delay at FF), before the
# flow's hold repair takes what is left.
#
# Tried on run 020's databases without routing: the first setup session
# removed 80 hold cells from the stems of 39 inputs, which left 2 endpoints
# missing setup at SS before its repair (221 with the cells, -131.4 ps), and
# its hold repair at SS put back delay for 36 endpoints (-58.2 ps); the fast
# func session after it put 20 delay cells ahead of the 22 data pins whose
# hold missed (-18.7 ps), and left 3 to the flow's hold repair.

# the hold cells between an input port and its port buffer, in order from
# the port, and the port buffer; empty when the port's net reaches no buffer
# through them. The port buffer list of the repair session names the cell
# next to the port, which is the first hold cell where there are any.
proc stem_hold_cells { port } {
  set net [$port getNet]
  set cells {}
  while { $net != "NULL" } {
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        lappend loads $term
      }
    }
    if { [llength $loads] != 1 } {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      return {}
    }
    if { ![string match hold* [$inst getName]] } {
      return [list $cells $inst]
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

# the same where hold repair put its cells after the port buffer too, so that
# the stem ends on a hold cell that fans out: the hold cells ahead of the last,
# and the last, a buffer, which then serves as the port buffer. Run 024's
# routed database so had an HB4xp67 (62 ps at SS) and a BUFx5 on the stem of
# fab_tx_cr_type[1], which the walk above leaves, since the stem reaches no
# buffer that is not a hold cell, and all 582 endpoints whose setup missed
# at SS were reached through them.
proc fanout_stem_hold_cells { port } {
  set net [$port getNet]
  set cells {}
  while { $net != "NULL" } {
    set loads {}
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        lappend loads $term
      }
    }
    if { [llength $loads] != 1 } {
      set last [lindex $cells end]
      if { [llength $cells] < 2 || ![string match BUF* [[$last getMaster] getName]] } {
        return {}
      }
      return [list [lrange $cells 0 end-1] $last]
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { (![string match BUF* $master] && ![string match HB* $master]) || ![string match hold* [$inst getName]] } {
      return {}
    }
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return {}
}

# returns the port buffer list with the removed cells replaced by the port
# buffers that then stand next to their ports; walk names the procedure that
# finds a port's stem (stem_hold_cells, or fanout_stem_hold_cells for the
# step stems of the repair)
proc remove_stem_hold_cells { block port_buffers { walk stem_hold_cells } } {
  set names {}
  set ports 0
  set kept [dict create]
  foreach name $port_buffers {
    dict set kept $name 1
  }
  foreach port [$block getBTerms] {
    if { [$port getIoType] != "INPUT" } {
      continue
    }
    lassign [$walk $port] cells buffer
    if { $cells == {} } {
      continue
    }
    set slack [get_property [get_pins [$buffer getName]/A] slack_max]
    if { $slack >= 0 } {
      continue
    }
    incr ports
    foreach inst $cells {
      lappend names [$inst getName]
      dict unset kept [$inst getName]
    }
    dict set kept [$buffer getName] 1
  }
  if { $names != {} } {
    unset_dont_touch [get_cells $names]
    remove_buffers {*}$names
  }
  utl::info FLW 915 "[llength $names] hold cells removed from the stems of $ports inputs whose setup misses at SS"
  return [dict keys $kept]
}

# register data pins and their setup slack at SS (ps), within the window
proc write_setup_slack { file window } {
  set out [open $file w]
  set count 0
  foreach end [find_timing_paths -path_delay max -slack_max $window \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    puts $out "[get_full_name $pin] [format %.1f [sta::time_sta_ui [$end slack]]]"
    incr count
  }
  close $out
  utl::info FLW 916 "setup slack at SS of $count endpoints within $window ps written to [file tail $file]"
}

proc read_setup_slack { file } {
  if { ![file exists $file] } {
    utl::error FLW 917 "[file tail $file] not found; the first setup session at SS writes it"
  }
  set slacks [dict create]
  set in [open $file]
  while { [gets $in line] >= 0 } {
    if { ![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack] } {
      close $in
      utl::error FLW 912 "[file tail $file]: unparsed line '$line'"
    }
    dict set slacks $name $slack
  }
  close $in
  return $slacks
}

# delay cells ahead of the data pins whose hold slack is under the margin
# (ps), a round at a time, each sized for the shortfall; a pin missing from
# the file has more than the window's setup slack at SS
proc repair_hold_at_endpoints { file window factor margin cells rounds } {
  set slacks [read_setup_slack $file]
  set added 0
  set refused [dict create]
  for { set round 1 } { $round <= $rounds } { incr round } {
    set inserted 0
    foreach end [find_timing_paths -path_delay min -slack_max $margin \
                   -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [$end pin]
      set name [get_full_name $pin]
      if { [$pin is_top_level_port] || [dict exists $refused $name] } {
        continue
      }
      set miss [expr { $margin - [sta::time_sta_ui [$end slack]] }]
      set setup [expr { [dict exists $slacks $name] ? [dict get $slacks $name] : $window }]
      if { $setup < $factor * $miss } {
        dict set refused $name 1
        continue
      }
      # the smallest cell for a small miss, the largest for one over 20 ps
      set cell [lindex $cells [expr { min([llength $cells] - 1, int($miss / 10.0)) }]]
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name hold_end -net_name hold_end_net
      dict set slacks $name [expr { $setup - $factor * $miss }]
      incr inserted
    }
    incr added $inserted
    if { $inserted == 0 } {
      break
    }
  }
  utl::info FLW 919 "$added delay cells put ahead of data pins whose hold misses, [dict size $refused] pins left\
 to hold repair for their setup at SS"
}
