# long wires to the macros' clock buffers, buffered
#
# The post-tree hook hangs each macro's clock buffer, placed at the macro's
# clock pin, from the tree net whose arrival, with 0.3 ps/um of wire, comes
# nearest the macro target. Where that net lies far away the wire between is
# left unbuffered: both context banks were fed over about 325 um of wire,
# 84 ps late at SS and about 300 ps after their data at FF. The tree builder's
# long-wire repair is run here again on the clock nets, and each macro's
# clock arrival is reported before and after. One corner is loaded, the
# slow one.
source $::env(SCRIPTS_DIR)/load.tcl
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 950 "clock wire repair needs exactly one corner, got '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MACRO_CLOCK_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires are estimated on M5, where the tree runs
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# late rise arrival of a clock at a pin, in ps
proc clock_arrival { pin clock } {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name] && $name == $clock } {
      set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12 }]
      if { $found == "" || $time > $found } {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}


set block [ord::get_db_block]

proc macro_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict set arrivals [get_full_name $pin] [clock_arrival $pin $clock]
    }
  }
  return $arrivals
}

set_dont_use $::env(DONT_USE_CELLS)
set before [macro_arrivals]
set count [llength [get_cells *]]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
# the tree stage's repair takes the same length, below which the repair adds
# delay (RSZ-0065)
repair_clock_nets -max_wire_length 160
# the repair picks the smallest buffer that serves, BUFx4f_ASAP7_75t_L on 37
# clock nets in run 011, one of which then drove a register's clock pin with
# 323 ps of slew on the global routes. Its buffers become the tree's buffer.
set tree_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set swapped 0
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] && [[$inst getMaster] getName] != $::env(CTS_BUFFER) } {
    $inst swapMaster $tree_master
    incr swapped
  }
}
utl::info FLW 957 "$swapped long-wire clock buffers made $::env(CTS_BUFFER)"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
sta::worst_slack_cmd max
set after [macro_arrivals]
dict for {pin time} $after {
  utl::info FLW 955 [format "%s at %.1f ps, before %.1f ps" $pin $time [dict get $before $pin]]
}
utl::info FLW 956 "[expr { [llength [get_cells *]] - $count }] clock buffers added on wires over 160 um"

# macro trim
# each macro's clock arrival is brought to MACRO_CLOCK_ADVANCE ps ahead of the
# mean arrival of the divided-clock registers that write it, the reference of
# the clock report's macro offset, by a chain of buffers ahead of the macro's
# own clock buffer. Where its writers spread so far that the latest would land
# more than latest_reach ps after the macro, the macro is brought to that
# writer less latest_reach instead: in run 024 the PRP banks stood 47.3 and
# 53.9 ps ahead of their writers' mean and 83.1 and 81.7 ps ahead of their
# latest, over the 80 ps crossing mismatch. The 15 ps below that limit are
# left for routing and the later repairs. The tree stage aims each macro at
# the divided clocks' mean less the advance, so that most come out early
# here; a macro that is late already is reported and left. Three rounds, the
# later ones with the buffers' measured delay.
set latest_reach 65.0
proc macro_launch_mean { inst_name } {
  set times {}
  foreach clock {clk_div2 clk_div4} {
    set ends [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_pins $inst_name/*] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      if { [get_property $start is_port] } {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
      if { [llength $clock_pin] != 1 } {
        continue
      }
      set time [clock_arrival $clock_pin $clock]
      if { $time != "" } {
        lappend times $time
      }
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::max {*}$times]]
}

# A chain only adds delay, so the first round puts in half the buffers that
# the assumed 20 ps a buffer calls for, and the later rounds the rest with
# each macro's own measured delay a buffer. With the whole count in the first
# round, run 024's SQE banks took 27 to 34 ps a buffer and overshot their
# 40 ps advance to -2.1 to 13.8 ps, which no later round could take back.
# A macro within 15 ps of its advance is left as it is: one buffer for 10.2
# ps took context bank 0 of run 024 from 50.2 to -15.3 ps.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set assumed_delay 20.0
set trim_index 0
set trimmed [dict create]
set measured [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  set inserted 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    set arrival [clock_arrival $pin clk_core]
    set writers [macro_launch_mean $name]
    if { $arrival == "" || $writers == "" } {
      utl::warn FLW 958 "$name has no clk_core arrival or no divided-clock register writing it, not trimmed"
      continue
    }
    lassign $writers launch latest
    set offset [expr { $launch - $arrival }]
    if { $round > 0 && [dict exists $trimmed $name] } {
      lassign [dict get $trimmed $name] count before
      if { $count > 0 && $arrival > $before } {
        dict set measured $name [expr { ($arrival - $before) / $count }]
      }
    }
    set trim_delay [expr { [dict exists $measured $name] ? [dict get $measured $name] : $assumed_delay }]
    set gap [expr { max($offset - $::env(MACRO_CLOCK_ADVANCE), $latest - $latest_reach - $arrival) }]
    set count [expr { int(floor($gap / $trim_delay + 0.5)) }]
    if { $gap <= 15.0 } {
      set count 0
    }
    # the latest writer's reach is kept even where it takes a whole buffer
    set short [expr { $latest - $latest_reach - $arrival }]
    if { $short > 0.0 } {
      set count [expr { max($count, int(ceil($short / $trim_delay))) }]
    }
    if { $round == 0 && $count > 1 } {
      set count [expr { ($count + 1) / 2 }]
    }
    utl::info FLW 959 [format \
      "round %d: %s at %.1f ps, its writers at %.1f ps (latest %.1f ps), offset %.1f ps, %d trim buffers" \
      $round $name $arrival $launch $latest $offset [expr { max(0, $count) }]]
    if { $count <= 0 } {
      continue
    }
    # the chain goes between the macro's clock buffer and its source net
    set buffer [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    set load [$buffer getInst]
    foreach iterm [$load getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        set input $iterm
      }
    }
    lassign [$input getAvgXY] found x y
    for { set k 0 } { $k < $count } { incr k } {
      set trim [odb::dbInst_create $block $delay_master macro_trim_buffer_$trim_index]
      set next [odb::dbNet_create $block macro_trim_net_$trim_index]
      $next setSigType CLOCK
      incr trim_index
      foreach iterm [$trim getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        } elseif { [$iterm isOutputSignal] } {
          $iterm connect $next
        }
      }
      $input connect $next
      $trim setLocation $x $y
      $trim setPlacementStatus PLACED
      set net $next
    }
    dict set trimmed $name [list $count $arrival]
    incr inserted $count
  }
  utl::info FLW 960 "macro trim round $round: $inserted buffers"
  if { $inserted == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
write_db $::env(RESULTS_DIR)/$::env(MACRO_CLOCK_OUTPUT).odb
