global macro_clock_pins clock_root_cells root_sinks
set block [ord::get_db_block]

# sinks that the tree builder dropped
# clock_tree_synthesis left the clock pin of one of run 023's 1,251 clk_div2
# sinks without a net (u_ordering_tracker.g_record[21].u_record_gate.u_icg_copy_10,
# three registers unclocked, found by sign-off's structure, crossings, equiv
# and gatesim checks). Such a pin joins the net of the nearest sink of the
# same root that the tree reached.
set dropped 0
foreach entry $root_sinks {
  lassign $entry root inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  if { [$iterm getNet] != "NULL" } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach other $root_sinks {
    lassign $other other_root other_inst other_mterm
    if { $other_root != $root || $other_inst == $inst_name } {
      continue
    }
    set other_iterm [[$block findInst $other_inst] findITerm $other_mterm]
    if { [$other_iterm getNet] == "NULL" } {
      continue
    }
    lassign [$other_iterm getAvgXY] found other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best [$other_iterm getNet]
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 953 "$inst_name/$mterm_name lost its clock net in the tree builder, and no sink of $root has one"
  }
  $iterm connect $best
  incr dropped
  utl::warn FLW 954 "$inst_name/$mterm_name lost its clock net in the tree builder and joins [$best getName]"
}
utl::info FLW 814 "$dropped of [llength $root_sinks] tree sinks joined again"

proc is_buffer { inst } {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the net above a net's buffers, where the first other cell or the port drives
proc tree_origin { net } {
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" && [is_buffer [[$net getFirstOutput] getInst]] } {
    set net [input_net [[$net getFirstOutput] getInst]]
  }
  return $net
}

# clock network, from the clock ports down through buffers, inverters and
# gates, as net name and whether the net reaches a register
proc clock_network_nets { block root_cells } {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  set nets [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter]
           || [lsearch -exact $root_cells [$inst getName]] >= 0
           || [string match ICG* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock] } {
        set leaf 1
      }
    }
    dict set nets [$net getName] $leaf
  }
  return $nets
}

# late rise arrival of a clock at a pin at the slow corner, in ps
proc clock_arrival { pin clock } {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
         && $scene == [lindex $::env(CORNERS) 0] && $name == $clock } {
      set time [expr { ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12 }]
      if { $found == "" || $time > $found } {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc net_arrival { block name } {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isInputSignal] } {
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set clock [lindex [get_property $load clocks] 0]
      if { $clock != "" } {
        set arrival [clock_arrival $load [get_name $clock]]
        if { $arrival != "" } {
          return $arrival
        }
      }
    }
  }
  return ""
}

# tree nets driven by buffers, as name, origin and driver place. The nets
# that lead to the root mux and the divider gates are left out, since loads
# there would move the divided clocks too.
proc tree_candidates { block root_cells } {
  set network [clock_network_nets $block $root_cells]
  set protected {}
  foreach name $root_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || ![dict exists $network [$net getName]] } {
        continue
      }
      while { $net != "NULL" && [$net getFirstOutput] != "NULL" && [is_buffer [[$net getFirstOutput] getInst]] } {
        lappend protected [$net getName]
        set net [input_net [[$net getFirstOutput] getInst]]
      }
    }
  }
  set candidates {}
  dict for {name leaf} $network {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] || [lsearch -exact $protected $name] >= 0 } {
      continue
    }
    # trim chains and group nets feed one group each, so a macro there would
    # delay that group's registers
    if { [string match clock_trim_buffer_* [[$driver getInst] getName]]
         || [string match clock_group_buffer_* [[$driver getInst] getName]] } {
      continue
    }
    set origin [tree_origin $net]
    if { $origin == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $name [$origin getName] $x $y]
  }
  return $candidates
}

# the net whose arrival, plus the buffer's own delay and 0.3 ps/um from its
# driver, comes nearest the target. A net that drives two macro buffers
# already is full.
# Only nets whose driver lies within the long-wire repair's reach of the
# macro are taken while one is near, since the repair in the hold stage
# otherwise buffers the wire and makes the macro later than placed here
# (20 to 74 ps in run 013, 40 to 70 ps in run 017).
proc pick_source { block candidates origin x y buffer_delay target } {
  set reach [expr { [info exists ::env(MACRO_CLOCK_REACH)] ? $::env(MACRO_CLOCK_REACH) : 80.0 }]
  set near 0
  foreach candidate $candidates {
    lassign $candidate name candidate_origin driver_x driver_y
    if { $candidate_origin == $origin
         && [ord::dbu_to_microns [expr { abs($driver_x - $x) + abs($driver_y - $y) }]] <= $reach } {
      set near 1
      break
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate name candidate_origin driver_x driver_y
    set distance [ord::dbu_to_microns [expr { abs($driver_x - $x) + abs($driver_y - $y) }]]
    if { $candidate_origin != $origin || ($near && $distance > $reach) } {
      continue
    }
    set macro_buffers 0
    foreach iterm [[$block findNet $name] getITerms] {
      if { [string match macro_clock_buffer_* [[$iterm getInst] getName]] } {
        incr macro_buffers
      }
    }
    if { $macro_buffers >= 2 } {
      continue
    }
    set arrival [net_arrival $block $name]
    if { $arrival == "" } {
      continue
    }
    set error [expr { abs($arrival + $buffer_delay + 0.3 * $distance - $target) }]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $name $error $arrival $distance]
    }
  }
  if { $best == "" && $near } {
    # every near net is full or untimed, so the nearest of the others serve
    return [pick_source_any $block $candidates $origin $x $y $buffer_delay $target]
  }
  return $best
}

proc pick_source_any { block candidates origin x y buffer_delay target } {
  set best ""
  foreach candidate $candidates {
    lassign $candidate name candidate_origin driver_x driver_y
    set distance [ord::dbu_to_microns [expr { abs($driver_x - $x) + abs($driver_y - $y) }]]
    if { $candidate_origin != $origin } {
      continue
    }
    set macro_buffers 0
    foreach iterm [[$block findNet $name] getITerms] {
      if { [string match macro_clock_buffer_* [[$iterm getInst] getName]] } {
        incr macro_buffers
      }
    }
    if { $macro_buffers >= 2 } {
      continue
    }
    set arrival [net_arrival $block $name]
    if { $arrival == "" } {
      continue
    }
    set error [expr { abs($arrival + $buffer_delay + 0.3 * $distance - $target) }]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $name $error $arrival $distance]
    }
  }
  return $best
}

# mean clock arrival of the registers of a set of clocks, in ps
# a sample of about 1,000 registers of each clock gives the mean
proc mean_register_arrival { clocks } {
  set total 0.0
  set count 0
  foreach clock $clocks {
    set pins [all_registers -clock $clock -clock_pins]
    set stride [expr { max(1, [llength $pins] / 1000) }]
    for { set k 0 } { $k < [llength $pins] } { incr k $stride } {
      set pin [lindex $pins $k]
      set time [clock_arrival $pin [get_name $clock]]
      if { $time != "" } {
        set total [expr { $total + $time }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 877 "no register of [join [get_name $clocks] {, }] has a clock arrival"
  }
  return [expr { $total / $count }]
}

# a chain of buffers between a net and the given loads on it
proc insert_chain { block loads count prefix } {
  global chain_index
  if { ![info exists chain_index] } {
    set chain_index 0
  }
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set first [lindex $loads 0]
  set net [$first getNet]
  lassign [$first getAvgXY] found x y
  for { set k 0 } { $k < $count } { incr k } {
    set buffer [odb::dbInst_create $block $master ${prefix}_$chain_index]
    set next [odb::dbNet_create $block ${prefix}_net_$chain_index]
    $next setSigType CLOCK
    incr chain_index
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $next
      }
    }
    foreach load $loads {
      $load connect $next
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
}

# divider gates onto the root mux
global divider_clock_pins root_net_name
foreach entry $divider_clock_pins {
  lassign $entry inst_name mterm_name
  [[$block findInst $inst_name] findITerm $mterm_name] connect [$block findNet $root_net_name]
}
utl::info FLW 866 "[llength $divider_clock_pins] divider gate clock pins joined to $root_net_name"

set_propagated_clock [all_clocks]

# long clock wires
# the hold stage's long-wire repair at 80 um buffered 24 nets of run 025's
# first kept tree, the clk_core trunk and upper clk_core and clk_div2 nets
# among them, after the trim and the balance had been measured, and took
# clk_core's mean register arrival from 467.0 to 511.7 ps. Below 151 um the
# repair adds delay (RSZ-0065), so both repairs now take 160 um, which still
# buffers the 325 um macro wires of run 011, and this one runs ahead of the
# trim and the balance, so that they measure the tree as it stays. Its
# buffers become the tree's buffer as in the hold stage.
set wire_limit 160.0
proc repair_long_clock_wires { block limit } {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $limit
  set tree_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set added 0
  foreach inst [$block getInsts] {
    if { ![dict exists $existing [$inst getName]] } {
      if { [[$inst getMaster] getName] != $::env(CTS_BUFFER) } {
        $inst swapMaster $tree_master
      }
      incr added
    }
  }
  utl::info FLW 815 "$added clock buffers on long wires, all $::env(CTS_BUFFER)"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
repair_long_clock_wires $block $wire_limit

# group trim
# every register hangs from one group driver, a clock gate copy or a group
# buffer, and the builder balances the drivers' inputs but not their own
# delay and load, nor the wire from a driver to its registers. Each group
# whose registers arrive earlier than its clock's target gets a chain of
# trim buffers ahead of its driver, the number of buffers nearest the gap.
# The target is the CLOCK_TRIM_PERCENTILE of the groups' mean arrivals, so
# that a few late groups do not hold the whole clock back. Later rounds
# correct with the buffers' measured delay (below).
proc group_drivers { block root_cells } {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $root_cells $name] >= 0 } {
      continue
    }
    if { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } elseif { [string match clock_group_buffer_* $name] } {
      set input [$inst findITerm A]
    } else {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" || [$input getNet] == "NULL" } {
      continue
    }
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if { [get_property $pin is_register_clock] } {
          lappend pins $pin
        }
      }
    }
    if { [llength $pins] > 0 } {
      lappend drivers [list $input $pins]
    }
  }
  return $drivers
}

proc group_mean { pins } {
  set clock [lindex [get_property [lindex $pins 0] clocks] 0]
  if { $clock == "" } {
    return ""
  }
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin [get_name $clock]]
    if { $time != "" } {
      set total [expr { $total + $time }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [list [get_name $clock] [expr { $total / $count }]]
}

# each group's driver input, clock and mean register arrival
proc clock_groups { block root_cells } {
  set groups {}
  foreach driver [group_drivers $block $root_cells] {
    lassign $driver input pins
    set mean [group_mean $pins]
    if { $mean == "" } {
      continue
    }
    lassign $mean clock time
    lappend groups [list $input $clock $time]
  }
  return $groups
}

# each clock's target, the CLOCK_TRIM_PERCENTILE of its groups' mean
# arrivals, with the number of groups and their earliest and latest mean
proc group_targets { groups } {
  set means [dict create]
  foreach group $groups {
    dict lappend means [lindex $group 1] [lindex $group 2]
  }
  set targets [dict create]
  dict for {clock times} $means {
    set sorted [lsort -real $times]
    set index [expr { min([llength $sorted] - 1, int(floor([llength $sorted] * $::env(CLOCK_TRIM_PERCENTILE) / 100.0))) }]
    dict set targets $clock [list [lindex $sorted $index] [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
  return $targets
}

# late groups
# trim buffers only delay a group, and the builder's coarse balance of gated
# against free branches leaves a few drivers late: on the global routes at
# SS of the tree stage on run 023's placement (groups split at macros,
# ICGx5 and ICGx8DC), a gate copy of three registers
# (u_command_builder.u_alloc_gate.u_icg_copy_1) arrived 53 ps after the
# clk_div2 mean and set its skew to 110 ps, against 81 ps with the ICGx4
# gates of run 023. A group more than late_margin ps after its clock's
# target moves its driver's input to the tree net of the same origin whose
# arrival, plus 0.3 ps/um from that net's driver, comes nearest the input's
# arrival less the excess, where that halves the excess at least.
set late_margin 10.0
set late_candidates {}
foreach candidate [tree_candidates $block $clock_root_cells] {
  set arrival [net_arrival $block [lindex $candidate 0]]
  if { $arrival != "" } {
    lappend late_candidates [linsert $candidate end $arrival]
  }
}
set groups [clock_groups $block $clock_root_cells]
set targets [group_targets $groups]
set moved 0
foreach group $groups {
  lassign $group input clock time
  set excess [expr { $time - [lindex [dict get $targets $clock] 0] }]
  if { $excess <= $late_margin } {
    continue
  }
  set net [$input getNet]
  set origin [tree_origin $net]
  set pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
  set now [clock_arrival $pin $clock]
  if { $origin == "NULL" || $now == "" } {
    continue
  }
  set wanted [expr { $now - $excess }]
  lassign [$input getAvgXY] found x y
  set best ""
  foreach candidate $late_candidates {
    lassign $candidate name candidate_origin driver_x driver_y arrival
    if { $candidate_origin != [$origin getName] || $name == [$net getName] } {
      continue
    }
    set distance [ord::dbu_to_microns [expr { abs($driver_x - $x) + abs($driver_y - $y) }]]
    set error [expr { abs($arrival + 0.3 * $distance - $wanted) }]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $name $error $arrival $distance]
    }
  }
  if { $best == "" || [lindex $best 1] >= $excess / 2.0 } {
    continue
  }
  lassign $best name error arrival distance
  $input connect [$block findNet $name]
  incr moved
  utl::info FLW 888 [format "%s/%s of %s, %.1f ps after the target, from %s (%.1f ps) to %s (%.1f ps, %.0f um)" \
    [[$input getInst] getName] [[$input getMTerm] getName] $clock $excess [$net getName] $now $name $arrival $distance]
}
utl::info FLW 889 "$moved late group drivers moved to earlier tree nets"
if { $moved > 0 } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A chain only adds delay, so the first round puts in half the buffers that
# the assumed CLOCK_TRIM_DELAY calls for, and each later round sizes a chain
# by the delay that the chains in place measure from their first buffer's
# input to their group driver's input. A group's change of mean arrival is
# no measure of that: the trim buffers load the tree nets less than the
# group drivers did, so the whole tree sped up as chains went in. In run
# 025's first tree stage the first round's chains read 7.8 ps a buffer by
# that change, where each gave about 20 ps, and the second round, sized by
# it, took clk_div2's latest group from 478.7 to 567.7 ps.
proc trim_chain { input clock } {
  set count 0
  set first ""
  set net [$input getNet]
  while { $net != "NULL" && [$net getFirstOutput] != "NULL"
          && [string match clock_trim_buffer_* [[[$net getFirstOutput] getInst] getName]] } {
    set first [[$net getFirstOutput] getInst]
    incr count
    set net [input_net $first]
  }
  if { $count == 0 } {
    return [list 0 ""]
  }
  set end [clock_arrival [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] $clock]
  set start [clock_arrival [get_pins [$first getName]/A] $clock]
  if { $end == "" || $start == "" } {
    return [list $count ""]
  }
  return [list $count [expr { $end - $start }]]
}

set trim_delay [dict create]
set group_delay [dict create]
for { set round 0 } { $round < 4 } { incr round } {
  set groups [clock_groups $block $clock_root_cells]
  set targets [dict create]
  dict for {clock figures} [group_targets $groups] {
    lassign $figures target count earliest latest
    dict set targets $clock $target
    utl::info FLW 885 [format "trim round %d: %d groups of %s from %.1f to %.1f ps, target %.1f ps" $round \
      $count $clock $earliest $latest $target]
    if { ![dict exists $trim_delay $clock] } {
      dict set trim_delay $clock $::env(CLOCK_TRIM_DELAY)
    }
  }
  if { $round > 0 } {
    # delay a buffer of the chains in place, for each group and each clock
    set chain_delay [dict create]
    set chain_buffers [dict create]
    foreach group $groups {
      lassign $group input clock time
      lassign [trim_chain $input $clock] count delay
      if { $count == 0 || $delay == "" || $delay <= 0.0 } {
        continue
      }
      dict set group_delay $input [expr { $delay / $count }]
      if { ![dict exists $chain_delay $clock] } {
        dict set chain_delay $clock 0.0
        dict set chain_buffers $clock 0
      }
      dict set chain_delay $clock [expr { [dict get $chain_delay $clock] + $delay }]
      dict incr chain_buffers $clock $count
    }
    dict for {clock total} $chain_delay {
      dict set trim_delay $clock [expr { $total / [dict get $chain_buffers $clock] }]
      utl::info FLW 886 [format "trim buffers on %s: %.1f ps each, %d in chains" $clock \
        [dict get $trim_delay $clock] [dict get $chain_buffers $clock]]
    }
  }
  set inserted 0
  foreach group $groups {
    lassign $group input clock time
    set gap [expr { [dict get $targets $clock] - $time }]
    # the longer of the clock's and the group's own delay a buffer
    set delay [dict get $trim_delay $clock]
    if { [dict exists $group_delay $input] } {
      set delay [expr { max($delay, [dict get $group_delay $input]) }]
    }
    set count [expr { int(floor($gap / $delay + 0.5)) }]
    if { $round == 0 && $count > 1 } {
      set count [expr { ($count + 1) / 2 }]
    }
    if { $count <= 0 } {
      continue
    }
    insert_chain $block [list $input] $count clock_trim_buffer
    incr inserted $count
  }
  utl::info FLW 887 "trim round $round: $inserted trim buffers"
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# pull back
# a chain is rounded to whole buffers and later chains speed the tree up, so
# some groups end past the last round's target, and the macro clock buffers
# hung from the tree later load the nets that they hang from. In run 025's
# tree stage the latest clk_core groups were trimmed ones, 10 to 25 ps past
# it after the macros were hung (u_completer.g_capture[3] gate copies with
# four and five buffers, on the nets of SQE bank 3 and the CQE ring). Each
# group more than 0.3 buffer past its clock's target, moved by the shift
# of its clock's mean group arrival since the trim, loses the buffers next to
# its driver that leave it at most 0.3 buffer past the target, since a late
# group sets its clock's insertion delay and an early one only its skew. It
# runs after the trim and again once the macros are hung.
proc clock_group_means { groups } {
  set sums [dict create]
  foreach group $groups {
    lassign $group input clock time
    dict lappend sums $clock $time
  }
  set means [dict create]
  dict for {clock times} $sums {
    dict set means $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  return $means
}

proc pull_back { block root_cells targets reference trim_delay group_delay } {
  set groups [clock_groups $block $root_cells]
  set means [clock_group_means $groups]
  set removed 0
  foreach group $groups {
    lassign $group input clock time
    set delay [dict get $trim_delay $clock]
    if { [dict exists $group_delay $input] } {
      set delay [expr { max($delay, [dict get $group_delay $input]) }]
    }
    set target [expr { [dict get $targets $clock] + [dict get $means $clock] - [dict get $reference $clock] }]
    set count [expr { int(floor(($time - $target) / $delay + 0.7)) }]
    while { $count > 0 } {
      set net [$input getNet]
      set trim [$net getFirstOutput]
      if { $trim == "NULL" || ![string match clock_trim_buffer_* [[$trim getInst] getName]] } {
        break
      }
      set trim [$trim getInst]
      $input connect [input_net $trim]
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $net
      incr removed
      incr count -1
    }
  }
  utl::info FLW 894 "$removed trim buffers taken out of groups past their target"
  if { $removed > 0 } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

set trim_reference [clock_group_means [clock_groups $block $clock_root_cells]]
pull_back $block $clock_root_cells $targets $trim_reference $trim_delay $group_delay

# root balance
# clk_core is never delayed to meet the divided clocks. Each divided clock's
# registers are brought to DIVIDED_CLOCK_LAG ps after clk_core's mean
# arrival by a chain of buffers ahead of its divider gate, and clk_core gets
# a chain ahead of its root buffer only when a divided clock lands more than
# DIVIDED_CLOCK_LAG_MAX ps after it. Each buffer is first taken as 25 ps, and
# later rounds add what the measured delay calls for.
global divider_gates
set divided_clocks {}
set roots [dict create clk_core clk_core_root_buffer]
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  lappend divided_clocks $clock
  foreach source [get_property $clock sources] {
    set gate [get_full_name [get_cells -of_objects $source]]
    if { [lsearch -exact $divider_gates $gate] >= 0 } {
      dict set roots [get_name $clock] $gate
    }
  }
}
if { [dict size $roots] != 3 } {
  utl::error FLW 880 "found roots for [join [dict keys $roots] {, }], expected clk_core and two divided clocks"
}
dict for {clock root} $roots {
  dict set buffer_delay $clock 25.0
}
for { set round 0 } { $round < 3 } { incr round } {
  set means [dict create]
  dict for {clock root} $roots {
    dict set means $clock [mean_register_arrival [get_clocks $clock]]
  }
  set latest_divided [tcl::mathfunc::max {*}[lmap clock $divided_clocks { dict get $means [get_name $clock] }]]
  set reference [expr { max([dict get $means clk_core], $latest_divided - $::env(DIVIDED_CLOCK_LAG_MAX)) }]
  utl::info FLW 878 [format "round %d: registers of %s at %s ps" $round [join [dict keys $means] ", "] \
    [join [lmap value [dict values $means] { format %.1f $value }] ", "]]
  set inserted 0
  dict for {clock root} $roots {
    if { $clock == "clk_core" } {
      set gap [expr { $reference - [dict get $means $clock] }]
    } else {
      set gap [expr { max(0.0, $reference + $::env(DIVIDED_CLOCK_LAG) - [dict get $means $clock]) }]
    }
    if { $round > 0 && [dict get $last_count $clock] > 0 } {
      dict set buffer_delay $clock [expr { max(5.0, ([dict get $last_gap $clock] - $gap) / [dict get $last_count $clock]) }]
    }
    set count [expr { int(floor($gap / [dict get $buffer_delay $clock] + 0.25)) }]
    dict set last_gap $clock $gap
    dict set last_count $clock 0
    if { $round == 2 || $count <= 0 } {
      continue
    }
    set loads {}
    foreach iterm [[$block findInst $root] getITerms] {
      set pin [get_pins $root/[[$iterm getMTerm] getName]]
      if { [$iterm isInputSignal] && ([is_buffer [$iterm getInst]] || [get_property $pin is_clock]) } {
        lappend loads $iterm
      }
    }
    insert_chain $block $loads $count clock_balance_buffer
    utl::info FLW 879 [format "%d balance buffers of about %.1f ps each inserted ahead of %s" $count \
      [dict get $buffer_delay $clock] $root]
    dict set last_count $clock $count
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# the divided clocks must land 0 to 70 ps after clk_core at their registers,
# inside the 80 ps arrival mismatch with room for the macros' offset; the
# balance adds whole buffers and never removes delay, so its last round is
# checked here and the stage stops outside that window
set lag_window 70.0
set offsets {}
foreach clock $divided_clocks {
  set name [get_name $clock]
  set offset [expr { [mean_register_arrival $clock] - [mean_register_arrival [get_clocks clk_core]] }]
  lappend offsets [format "%s %.1f ps" $name $offset]
  if { $offset < 0.0 || $offset > $lag_window } {
    utl::error FLW 881 [format "%s registers land %.1f ps after clk_core's, outside 0 to %.0f ps" \
      $name $offset $lag_window]
  }
}
utl::info FLW 882 "divided clocks after clk_core at their registers: [join $offsets {, }]"

# divided clock arrival
# the hold stage trims each macro later against its own writers but cannot
# make one earlier, so the tree stage aims 20 ps ahead of the final offset
set macro_early 20.0
set target [expr { [mean_register_arrival $divided_clocks] - $::env(MACRO_CLOCK_ADVANCE) - $macro_early }]
utl::info FLW 874 [format "divided clocks arrive at %.1f ps on average, macro target %.1f ps" \
  [expr { $target + $::env(MACRO_CLOCK_ADVANCE) + $macro_early }] $target]

# macro clock pins onto the register tree
# each macro gets a buffer of its own, hung from a net of the tree below its
# original net whose arrival puts the macro the planned margin ahead of the
# divided clocks. Only buffers lie between that net and the original one, so
# no macro is clocked behind a clock gate. The buffer's delay is first taken
# as 45 ps.
set candidates [tree_candidates $block $clock_root_cells]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set macros {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry inst_name mterm_name original_net
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set choice [pick_source $block $candidates $original_net $pin_x $pin_y 45.0 $target]
  if { $choice == "" } {
    utl::error FLW 870 "no net below $original_net for $inst_name/$mterm_name"
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect [$block findNet [lindex $choice 0]]
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [list $inst_name/$mterm_name $buffer $original_net $pin_x $pin_y $choice]
  incr index
}
detailed_placement

# a macro more than 12 ps off the target moves to another net where the
# estimate, corrected by its measured buffer delay, halves the error. Each
# macro ends on the source that came nearest.
set nearest [dict create]
for { set pass 0 } { $pass < 4 } { incr pass } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  set updated {}
  foreach macro $macros {
    lassign $macro pin_name buffer original_net pin_x pin_y choice
    lassign $choice source error arrival distance
    set measured [clock_arrival [get_pins $pin_name] \
      [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]]
    if { $measured == "" } {
      utl::error FLW 875 "$pin_name has no clock arrival"
    }
    utl::info FLW 871 [format "pass %d: %s at %.1f ps from %s" $pass $pin_name $measured $source]
    set miss [expr { abs($measured - $target) }]
    if { ![dict exists $nearest $pin_name] || $miss < [lindex [dict get $nearest $pin_name] 0] } {
      dict set nearest $pin_name [list $miss $source]
    }
    if { $pass < 3 && $miss > 12.0 } {
      set arrival [net_arrival $block $source]
      set buffer_delay [expr { $measured - $arrival - 0.3 * $distance }]
      set better [pick_source $block $candidates $original_net $pin_x $pin_y $buffer_delay $target]
      if { [lindex $better 0] != $source && [lindex $better 1] < $miss / 2 } {
        foreach buffer_iterm [$buffer getITerms] {
          if { [$buffer_iterm isInputSignal] } {
            $buffer_iterm disconnect
            $buffer_iterm connect [$block findNet [lindex $better 0]]
          }
        }
        set choice $better
        incr moved
      }
    }
    lappend updated [list $pin_name $buffer $original_net $pin_x $pin_y $choice]
  }
  set macros $updated
  if { $moved == 0 } {
    break
  }
}
foreach macro $macros {
  lassign $macro pin_name buffer
  lassign [dict get $nearest $pin_name] miss source
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] && [[$buffer_iterm getNet] getName] != $source } {
      $buffer_iterm disconnect
      $buffer_iterm connect [$block findNet $source]
    }
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach macro $macros {
  set pin_name [lindex $macro 0]
  set pin [get_pins $pin_name]
  set measured [clock_arrival $pin [get_name [lindex [get_property $pin clocks] 0]]]
  utl::info FLW 876 [format "%s at %.1f ps, %.1f ps off the target" $pin_name $measured [expr { $measured - $target }]]
}

# the macro branches lengthen the nets that they hang from, and in run
# 025's hold stage the repair of three such nets made u_completer.g_capture[2]
# 17 ps later, so the repair runs once more here, ahead of the pull-back
repair_long_clock_wires $block $wire_limit
pull_back $block $clock_root_cells $targets $trim_reference $trim_delay $group_delay
foreach macro $macros {
  set pin_name [lindex $macro 0]
  set pin [get_pins $pin_name]
  utl::info FLW 899 [format "%s at %.1f ps after the pull-back" $pin_name \
    [clock_arrival $pin [get_name [lindex [get_property $pin clocks] 0]]]]
}

# constraints again, now that port budgets refer to the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $::env(FUNC_SCAN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold are repaired in the hold stage, one corner a session: with
# both corners loaded the generated clocks take the other corner's delay up
# to their divider gate, hold repair chased about 10,800 endpoints for over
# an hour, and each setup move took 18 to 30 s (run 011)

# trunk rule
# nets that reach no register get double spacing on M5 and M6 at the
# layers' own width. A double-width wire on either layer meets its vias in
# shapes that break the rectangles-only rule, which detailed routing cannot
# repair (runs 011 and 013 left 55 and 28 such errors on M6).
create_ndr -name CLOCK_TRUNK -spacing {M5 *2 M6 *2}
set trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunks 0
dict for {name leaf} [clock_network_nets $block $clock_root_cells] {
  if { !$leaf } {
    [$block findNet $name] setNonDefaultRule $trunk_rule
    incr trunks
  }
}
utl::info FLW 872 "$trunks clock trunk nets take the rule CLOCK_TRUNK"

source $::env(FLOW_DIR)/clock_pins.tcl
check_clock_pins $block "tree stage"
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
