# buffers on the nets that slew and load repair leaves over the slew limit,
# for the repair on the routed database
#
# repair_design buffers a net on its Steiner estimate, while the timer reads
# the extraction of its detailed route. Run 019's final database kept 46 pins
# over the limit at SS, 25 of them the loads of one net on which a BUFx16f
# drives 26 loads 40 to 80 um away (up to 0.47 ns against 0.32), and
# repair_design passed it. Each signal net that still has a pin over its limit
# after repair_design gets a buffer halfway between its driver and the
# centroid of its loads, which then drives every load. The pins over the
# limit are read from the timer's own report; a line of it that is not read
# stops the session.
proc slew_violating_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  set counted 0
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    incr counted
    if { [regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> name] } {
      lappend pins $name
    } else {
      utl::error FLW 975 "slew report line not read: '$line'"
    }
  }
  return [lsort -unique $pins]
}

proc split_slew_nets { block master } {
  set nets [dict create]
  foreach name [slew_violating_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      utl::error FLW 974 "pin $name of the slew report not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    dict set nets [$net getName] [list $net [get_nets -of_objects $pin]]
  }
  set split 0
  dict for { name objects } $nets {
    lassign $objects net sta_net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set sx 0.0
    set sy 0.0
    set loads 0
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set box [[$term getInst] getBBox]
      set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr loads
    }
    if { $loads == 0 } {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [[$driver getInst] getBBox]
    set x [expr { (([$box xMin] + [$box xMax]) / 2.0 + $sx / $loads) / 2.0 / $dbu }]
    set y [expr { (([$box yMin] + [$box yMax]) / 2.0 + $sy / $loads) / 2.0 / $dbu }]
    insert_buffer -net $sta_net -buffer_cell $master -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    incr split
  }
  utl::info FLW 976 "$split nets over the slew limit after repair_design buffered halfway to their loads"
}
