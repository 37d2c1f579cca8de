# threshold voltage swaps on the routed database, one corner and one mode a
# session
#
# The kit draws each cell alike in every threshold voltage: the LEF macros of
# one function differ only in their implant layer, so a swap between them
# moves no pin and leaves every wire as routed. The repair's last setup
# session at SS times its changed nets on placement estimates, and its
# routed database read 47 ps worse than its estimate (run 023: -8.2 ps
# estimated, -55.6 ps routed, -59.5 ps after the second route). These
# sessions repair setup on the extracted routes themselves, with swaps alone,
# so that no route changes after them.
#
# ECO_VT_STEPS names the steps of the session, in order.
# setup (slow corner, func mode): every combinational cell on a
# path whose setup slack is under ECO_VT_SETUP_MARGIN (ps) goes one threshold
# voltage faster (R to L, L to SL), a round at a time, until no such path is
# left, no cell on them can go faster, or ECO_VT_ROUNDS rounds. Cells that a
# hold session gave back are not swapped again.
# The clock step (slow corner, func mode) then moves two kinds of clock cells
# that no register group owns, toward the specification's clock targets at
# SS (insertion delay 420 ps on the divided clocks, the divided clocks' writers
# of a macro 20 to 60 ps after the macro, and at most 80 ps of mismatch at a
# crossing). A divided clock whose latest register is over 420 ps gets the
# cells that clock only its tree, its divider gate and the buffers ahead of it,
# one threshold voltage faster a cell at a time, as long as its registers'
# mean arrival stays after clk_core's. Then each macro whose writers' mean
# arrival lies outside 20 to 60 ps after it, or whose earliest or latest
# writer lies more than 75 ps from it (5 ps inside the mismatch target), gets
# the buffers that clock only that macro at the one threshold voltage (SL, L
# or R, the same for all of them) that puts every writer within 75 ps, then
# the mean within 20 to 60 ps, then the mean nearest 40 ps. These moves
# stay out of the swap list, since giving a slower launching clock cell back
# would shorten hold, and each is logged.
# hold (either corner and mode): every swapped cell on a path
# whose hold slack is under ECO_HOLD_MARGIN (ps) gets its original cell back,
# a round at a time, until no such path holds a swapped cell.
#
# ECO_VT_SWAPS lists each swapped cell with its original and its present
# master, and ECO_VT_FROZEN the cells given back; both are read and written by
# every session, so the sessions run in order on one file of each.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/liberty.tcl
# the typical corner's lists, as sign-off reads them
if { $::env(CORNERS) == "typ" } {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
read_session_liberty
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# every net keeps the parasitics extracted from its detailed route, which a
# swap leaves as they are
set spef $::env(RESULTS_DIR)/$::env(ECO_VT_SPEF).spef
if { ![file exists $spef] } {
  utl::error FLW 700 "[file tail $spef] not found; the second route's session writes it"
}
read_spef $spef
eco_read_constraints $::mode

set swaps_file $::env(RESULTS_DIR)/$::env(ECO_VT_SWAPS)
set frozen_file $::env(RESULTS_DIR)/$::env(ECO_VT_FROZEN)

# instance name -> original master, and instance name -> 1
proc read_names { file fields } {
  set names [dict create]
  if { ![file exists $file] } {
    return $names
  }
  set in [open $file]
  while { [gets $in line] >= 0 } {
    set words [split $line " "]
    if { [llength $words] != $fields } {
      close $in
      utl::error FLW 701 "[file tail $file]: unparsed line '$line'"
    }
    dict set names [lindex $words 0] [expr { $fields > 1 ? [lindex $words 1] : 1 }]
  }
  close $in
  return $names
}

proc write_swaps { file swaps block } {
  set out [open $file.new w]
  dict for { name original } $swaps {
    puts $out "$name $original [[[$block findInst $name] getMaster] getName]"
  }
  close $out
  file rename -force $file.new $file
}

proc write_frozen { file frozen } {
  set out [open $file.new w]
  foreach name [dict keys $frozen] {
    puts $out $name
  }
  close $out
  file rename -force $file.new $file
}

set swaps [read_names $swaps_file 3]
set frozen [read_names $frozen_file 1]

# the same function one threshold voltage faster, or "" where there is none
# or repair may not use it
proc faster_master { name } {
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] } {
    set next [expr { $vt == "R" ? "L" : "SL" }]
    set master [[ord::get_db] findMaster $stem$next]
    if { $master != "NULL" && ![get_property [get_lib_cells $stem$next] dont_use] } {
      return $master
    }
  }
  return ""
}

# the combinational cells of a path's data part
proc path_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

# the same function one threshold voltage slower, or ""
proc slower_master { name } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt] } {
    set master [[ord::get_db] findMaster $stem[expr { $vt == "SL" ? "L" : "R" }]]
    if { $master != "NULL" } {
      return $master
    }
  }
  return ""
}

# a register group's own clock cells: its driver, a clock gate or a group
# buffer of the tree stage, and the trim buffers that feed only it
proc group_cells { driver } {
  set name [$driver getName]
  set master [[$driver getMaster] getName]
  if { [string match ICG* $master] } {
    set input [$driver findITerm CLK]
  } elseif { [string match clock_group_buffer_* $name] } {
    set input [$driver findITerm A]
  } else {
    return {}
  }
  set cells [list $driver]
  set net [$input getNet]
  while { $net != "NULL" && [$net getFirstOutput] != "NULL"
          && [string match clock_trim_buffer_* [[[$net getFirstOutput] getInst] getName]] } {
    set trim [[$net getFirstOutput] getInst]
    lappend cells $trim
    set net [[$trim findITerm A] getNet]
  }
  return $cells
}

# the driver of a register's clock net
proc clock_driver { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
         && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock] } {
      set driver [[$iterm getNet] getFirstOutput]
      return [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
    }
  }
  return "NULL"
}

# late rise arrival of its clock at a register clock pin, in ps
proc register_arrival { pin } {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]
         && [lsearch -exact {clk_core clk_div2 clk_div4} $clock] >= 0 } {
      set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12 }]
      if { $found == "" || $time > [lindex $found 1] } {
        set found [list $clock $time]
      }
    }
  }
  $paths finish
  return $found
}

# each register group's driver, clock, earliest and latest arrival
proc clock_groups { block } {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] == "NULL"
         || [[$iterm getNet] getFirstOutput] == "NULL" } {
      continue
    }
    dict lappend pins [[[[$iterm getNet] getFirstOutput] getInst] getName] $pin
  }
  set groups {}
  dict for { driver list } $pins {
    set clock ""
    set earliest ""
    set latest ""
    foreach pin $list {
      set arrival [register_arrival $pin]
      if { $arrival == "" } {
        continue
      }
      lassign $arrival clock time
      if { $earliest == "" || $time < $earliest } {
        set earliest $time
      }
      if { $latest == "" || $time > $latest } {
        set latest $time
      }
    }
    if { $earliest != "" } {
      lappend groups [list [$block findInst $driver] $clock $earliest $latest]
    }
  }
  return $groups
}

proc clock_spread { groups } {
  set spread [dict create]
  foreach group $groups {
    lassign $group driver clock earliest latest
    if { ![dict exists $spread $clock] } {
      dict set spread $clock [list $earliest $latest]
    }
    lassign [dict get $spread $clock] low high
    dict set spread $clock [list [expr { min($low, $earliest) }] [expr { max($high, $latest) }]]
  }
  return $spread
}

proc report_spread { groups label } {
  dict for { clock figures } [clock_spread $groups] {
    lassign $figures low high
    utl::info FLW 708 [format "%s: %s registers from %.1f to %.1f ps, skew %.1f ps" $label $clock $low $high \
      [expr { $high - $low }]]
  }
}

# gives back every swapped cell of the clock group that clocks a register
proc give_back_clock { inst } {
  set count 0
  set driver [clock_driver $inst]
  if { $driver == "NULL" } {
    return 0
  }
  foreach cell [group_cells $driver] {
    set name [$cell getName]
    if { [dict exists $::swaps $name] } {
      swap $cell [[ord::get_db] findMaster [dict get $::swaps $name]]
      dict unset ::swaps $name
      dict set ::frozen $name 1
      incr count
    }
  }
  return $count
}

# the clock cells that clock only the pin's instance: the chain of buffers
# back from the pin, each driving a net with that one load, up to the first
# cell that drives more
proc own_clock_cells { iterm } {
  set cells {}
  set net [$iterm getNet]
  while { $net != "NULL" && [llength [$net getITerms]] == 2 && [$net getFirstOutput] != "NULL" } {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if { $input == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    lappend cells $driver
    set net [$input getNet]
  }
  return $cells
}

# the same function at a threshold voltage (SL, L or R), or ""
proc vt_master { name vt } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem -] } {
    set master [[ord::get_db] findMaster $stem$vt]
    if { $master != "NULL" && ![get_property [get_lib_cells $stem$vt] dont_use] } {
      return $master
    }
  }
  return ""
}

# mean, earliest and latest arrival of the divided clocks' registers that
# write a macro, one per written pin by its worst path, in ps
proc macro_writers { inst } {
  set times {}
  foreach end [find_timing_paths -path_delay max -from [get_clocks {clk_div2 clk_div4}] \
                 -to [get_pins -of_objects [get_cells [$inst getName]]] \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if { [get_property $start is_port] } {
      continue
    }
    # the path starts at the register's output, and its clock pin is taken
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if { [get_property $pin is_register_clock] } {
        set clock_pin $pin
        break
      }
    }
    if { $clock_pin == "" } {
      continue
    }
    set arrival [register_arrival $clock_pin]
    if { $arrival != "" } {
      lappend times [lindex $arrival 1]
    }
  }
  if { $times == {} } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# whether the first list of figures is lower than the second, the first
# figure deciding, then the next
proc score_less { a b } {
  foreach x $a y $b {
    if { $x < $y } {
      return 1
    }
    if { $x > $y } {
      return 0
    }
  }
  return 0
}

# mean and latest arrival of a clock's registers, in ps
proc clock_figures { clock } {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set arrival [register_arrival $pin]
    if { $arrival != "" && [lindex $arrival 0] == $clock } {
      lappend times [lindex $arrival 1]
    }
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::max {*}$times]]
}

proc swap { inst master } {
  replace_cell [get_cells [$inst getName]] [get_lib_cells [$master getName]]
}

proc vt_summary { label } {
  if { $::mode == "func" && $::eco_corner == "slow" } {
    eco_summary $label
  } else {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 702 [format "%s, %s corner, %s mode: worst hold %.1f ps (%d endpoints)" \
      $label $::eco_corner $::mode $hold [sta::endpoint_violation_count min]]
  }
}

vt_summary "before threshold voltage swaps"
set rounds $::env(ECO_VT_ROUNDS)
foreach step $::env(ECO_VT_STEPS) {
  switch $step {
    clock {
      set goal $::env(ECO_VT_SKEW_GOAL)
      set clock_headroom 15.0
      set groups [clock_groups $block]
      report_spread $groups "before"
      set swapped 0
      for { set round 1 } { $round <= $rounds } { incr round } {
        set spread [clock_spread $groups]
        set count 0
        foreach group $groups {
          lassign $group driver clock earliest latest
          if { $earliest >= [lindex [dict get $spread $clock] 1] - $goal } {
            continue
          }
          # a group with registers near its clock's latest would make the clock later
          if { $latest > [lindex [dict get $spread $clock] 1] - $clock_headroom } {
            continue
          }
          foreach cell [group_cells $driver] {
            set name [$cell getName]
            set master [slower_master [[$cell getMaster] getName]]
            if { $master == "" || [dict exists $frozen $name] } {
              continue
            }
            if { ![dict exists $swaps $name] } {
              dict set swaps $name [[$cell getMaster] getName]
            }
            swap $cell $master
            incr count
            break
          }
        }
        utl::info FLW 709 "round $round: $count clock cells of early register groups one threshold voltage slower"
        incr swapped $count
        if { $count == 0 } {
          break
        }
        sta::worst_slack_cmd max
        set groups [clock_groups $block]
        report_spread $groups "round $round"
      }

      # the divided clocks' own cells ahead of their trees
      set insertion_target 420.0
      foreach clock {clk_div2 clk_div4} {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set gate [[sta::sta_to_db_pin $source] getInst]
        set cells [concat [list $gate] [own_clock_cells [$gate findITerm CLK]]]
        lassign [clock_figures $clock] mean latest
        lassign [clock_figures clk_core] core_mean -
        utl::info FLW 715 [format "%s: latest register %.1f ps, mean %.1f ps, clk_core's mean %.1f ps" \
          $clock $latest $mean $core_mean]
        foreach cell $cells {
          if { $latest <= $insertion_target } {
            break
          }
          set master [faster_master [[$cell getMaster] getName]]
          if { $master == "" } {
            continue
          }
          set original [$cell getMaster]
          swap $cell $master
          # the timer takes a generated clock's latency from its source anew
          # only when the clocks' propagation is set again: after a swap of
          # run 026's clk_div2 gate it read 518.2 ps for the latest register
          # until then and 510.4 ps after, as a new session reads
          set_propagated_clock [all_clocks]
          sta::worst_slack_cmd max
          lassign [clock_figures $clock] new_mean new_latest
          lassign [clock_figures clk_core] core_mean -
          if { $new_mean < $core_mean } {
            swap $cell $original
            set_propagated_clock [all_clocks]
            sta::worst_slack_cmd max
            utl::info FLW 716 [format "%s: %s kept as %s, faster would put its mean at %.1f ps, before clk_core's" \
              $clock [$cell getName] [$original getName] $new_mean]
            break
          }
          utl::info FLW 716 [format "%s: %s %s -> %s, latest register %.1f -> %.1f ps, mean %.1f -> %.1f ps" \
            $clock [$cell getName] [$original getName] [$master getName] $latest $new_latest $mean $new_mean]
          set mean $new_mean
          set latest $new_latest
        }
      }

      # each macro's own clock buffers
      set offset_range {20.0 60.0}
      set writer_limit 75.0
      foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] } {
          continue
        }
        set clock_pin ""
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] != "NULL" && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                 is_register_clock] } {
            set clock_pin $iterm
          }
        }
        set writers [macro_writers $inst]
        if { $clock_pin == "" || $writers == {} } {
          continue
        }
        lassign $writers mean earliest latest count
        set pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
        set arrival [lindex [register_arrival $pin] 1]
        set offset [expr { $mean - $arrival }]
        set early [expr { $earliest - $arrival }]
        set late [expr { $latest - $arrival }]
        if { $offset >= [lindex $offset_range 0] && $offset <= [lindex $offset_range 1]
             && $late <= $writer_limit && $early >= -$writer_limit } {
          continue
        }
        set cells [own_clock_cells $clock_pin]
        set originals [lmap cell $cells { $cell getMaster }]
        set best ""
        foreach vt {SL L R} {
          set masters [lmap cell $cells { vt_master [[$cell getMaster] getName] $vt }]
          if { [lsearch -exact $masters ""] >= 0 } {
            continue
          }
          foreach cell $cells master $masters {
            swap $cell $master
          }
          sta::worst_slack_cmd max
          set time [lindex [register_arrival $pin] 1]
          set beyond [expr { max(0.0, $latest - $time - $writer_limit, $time - $earliest - $writer_limit) }]
          lassign $offset_range low high
          set outside [expr { max(0.0, $low - ($mean - $time), ($mean - $time) - $high) }]
          set score [list $beyond $outside [expr { abs($mean - $time - ($low + $high) / 2.0) }]]
          if { $best == "" || [score_less $score [lrange $best 0 2]] } {
            set best [list {*}$score $vt $time $masters]
          }
        }
        if { $best == "" } {
          continue
        }
        lassign $best - - - vt time masters
        foreach cell $cells master $masters {
          swap $cell $master
        }
        sta::worst_slack_cmd max
        utl::info FLW 717 [format "%s: %d writers, mean %.1f ps after it -> %.1f ps, latest %.1f -> %.1f ps,\
 earliest %.1f -> %.1f ps; %d own clock buffers at %s" [$inst getName] $count $offset [expr { $mean - $time }] \
          $late [expr { $latest - $time }] $early [expr { $earliest - $time }] [llength $cells] $vt]
      }
    }
    slew {
      set limit $::env(ECO_VT_CLOCK_SLEW)
      set restored 0
      set over 0
      foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if { $slew == "" || $slew <= $limit } {
          continue
        }
        incr over
        incr restored [give_back_clock [[sta::sta_to_db_pin $pin] getInst]]
      }
      utl::info FLW 710 "$over register clock pins over $limit ps, $restored swapped clock cells given their original back"
    }
    setup {
      set margin $::env(ECO_VT_SETUP_MARGIN)
      set swapped 0
      for { set round 1 } { $round <= $rounds } { incr round } {
        set candidates [dict create]
        set paths 0
        foreach end [find_timing_paths -path_delay max -slack_max $margin \
                       -group_path_count 10000000 -endpoint_path_count 1] {
          incr paths
          foreach inst [path_cells $end] {
            if { ![dict exists $frozen [$inst getName]] } {
              dict set candidates [$inst getName] $inst
            }
          }
        }
        set count 0
        dict for { name inst } $candidates {
          set master [faster_master [[$inst getMaster] getName]]
          if { $master == "" } {
            continue
          }
          if { ![dict exists $swaps $name] } {
            dict set swaps $name [[$inst getMaster] getName]
          }
          swap $inst $master
          incr count
        }
        utl::info FLW 703 "round $round: $paths setup paths under $margin ps, $count cells one threshold voltage faster"
        incr swapped $count
        if { $count == 0 } {
          break
        }
      }
      utl::info FLW 704 "$swapped swaps, [dict size $swaps] cells swapped in all"
    }
    hold {
      set margin $::env(ECO_HOLD_MARGIN)
      set restored 0
      for { set round 1 } { $round <= $rounds } { incr round } {
        set count 0
        set paths 0
        foreach end [find_timing_paths -path_delay min -slack_max $margin \
                       -group_path_count 10000000 -endpoint_path_count 1] {
          incr paths
          foreach inst [path_cells $end] {
            set name [$inst getName]
            if { [dict exists $swaps $name] } {
              swap $inst [[ord::get_db] findMaster [dict get $swaps $name]]
              dict unset swaps $name
              dict set frozen $name 1
              incr count
            }
          }
          # a capture register that a slower clock cell delays
          set pin [$end pin]
          if { ![$pin is_top_level_port] } {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if { ![[$inst getMaster] isBlock] } {
              incr count [give_back_clock $inst]
            }
          }
        }
        utl::info FLW 705 "round $round: $paths hold paths under $margin ps, $count swapped cells given their original back"
        incr restored $count
        if { $count == 0 } {
          break
        }
      }
      utl::info FLW 706 "$restored cells given back, [dict size $swaps] cells swapped in all"
    }
    default {
      utl::error FLW 707 "unknown step '$step'"
    }
  }
}
vt_summary "after threshold voltage swaps"

# every cell stays where it was placed, so the routes remain valid
write_swaps $swaps_file $swaps $block
write_frozen $frozen_file $frozen
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
