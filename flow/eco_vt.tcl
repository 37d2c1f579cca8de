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
