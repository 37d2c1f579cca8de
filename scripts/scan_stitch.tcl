proc scan_serpentine { items } {
  # items are {x y name}, returned bottom to top in bands of alternating direction
  if { [llength $items] < 2 } {
    return $items
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x_span [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0) }]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_span [expr { max([tcl::mathfunc::max {*}$ys] - $y_min, 1.0) }]
  # band height that minimises a boustrophedon tour through uniformly spread points
  set band [expr { max(sqrt(3.0 * $x_span * $y_span / [llength $items]), 0.27) }]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr { int(($y - $y_min) / $band) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $item]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

proc scan_new_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    utl::error FLW 920 "cannot create net $name"
  }
  return $net
}

proc scan_output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [scan_new_net $block $name]
    $iterm connect $net
  }
  return $net
}

set scan_standalone [expr { [[ord::get_db] getChip] == "NULL" }]
if { $scan_standalone } {
  read_db $::env(SCAN_STITCH_INPUT)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set chain_list_path [expr { [info exists ::env(SCAN_CHAIN_LIST)] ?
  $::env(SCAN_CHAIN_LIST) : "$::env(RESULTS_DIR)/scan_chains.txt" }]
set root_pattern {*u_root_mux*}
set tree_gates {clk_div2 *u_div2_gate* clk_div4 *u_div4_gate*}
set tree_order {clk_core clk_div2 clk_div4}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {object name} [list $lockup_master DLLx1_ASAP7_75t_L $buffer_master BUFx2_ASAP7_75t_L \
    $scan_enable "net of scan_en"] {
  if { $object == "NULL" } {
    utl::error FLW 901 "$name not found"
  }
}

# scan enable nets, the port's own and those behind its port buffers
set enable_nets [list $scan_enable]
for { set i 0 } { $i < [llength $enable_nets] } { incr i } {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 902 "only [llength $flops] scan flops"
}
foreach inst $flops {
  set si_net [[$inst findITerm SI] getNet]
  if { [[$inst findITerm SE] getNet] ni $enable_nets || ($si_net != "NULL" && $si_net ni $enable_nets) } {
    utl::error FLW 903 "[$inst getName] is not a freshly replaced scan flop (SE or SI not on scan_en)"
  }
}

# clock tree of each flop
# The clock net is traced back through buffers and clock gates. The first
# divider gate met names the tree, and the root mux or a clock port ends it.
set tree_of_net {}
set tree_of {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set tree ""
  while { $tree == "" } {
    if { $net == "NULL" } {
      utl::error FLW 904 "clock of [$inst getName] is not connected"
    }
    if { [dict exists $tree_of_net [$net getName]] } {
      set tree [dict get $tree_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    if { [llength $path] > 64 } {
      utl::error FLW 905 "clock of [$inst getName] cannot be traced: [lrange $path 0 4] ..."
    }
    if { [llength [$net getBTerms]] > 0 } {
      set tree clk_core
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 906 "clock net [$net getName] of [$inst getName] has no driver"
    }
    set gate [$driver getInst]
    set gate_name [$gate getName]
    set gate_master [[$gate getMaster] getName]
    foreach {gate_tree pattern} $tree_gates {
      if { [string match $pattern $gate_name] } {
        set tree $gate_tree
      }
    }
    if { $tree != "" } {
      break
    }
    if { [string match $root_pattern $gate_name] } {
      set tree clk_core
    } elseif { [string match ICG* $gate_master] } {
      set net [[$gate findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $gate_master] } {
      set net [[$gate findITerm A] getNet]
    } else {
      utl::error FLW 907 "clock of [$inst getName] reaches $gate_name ($gate_master), neither a buffer, a clock gate nor a root"
    }
  }
  foreach name $path {
    dict set tree_of_net $name $tree
  }
  dict set tree_of [$inst getName] $tree
}

# synchronizer stages
# A stage with a later stage of the same synchronizer after it must not end a
# chain or feed a lockup latch, or the crossing check sees it drive more than
# the next stage.
set sync_pattern {^(.*_sync(?:\.stage)?)\\?\[(\d+)\\?\]}
set sync_last {}
foreach inst $flops {
  if { [regexp $sync_pattern [$inst getName] -> prefix stage] } {
    if { ![dict exists $sync_last $prefix] || [dict get $sync_last $prefix] < $stage } {
      dict set sync_last $prefix $stage
    }
  }
}
if { [dict size $sync_last] == 0 } {
  utl::error FLW 908 "no synchronizer stage matches $sync_pattern"
}
set sync_inner {}
foreach inst $flops {
  if { [regexp $sync_pattern [$inst getName] -> prefix stage] && $stage < [dict get $sync_last $prefix] } {
    dict set sync_inner [$inst getName] 1
  }
}

# chain lengths and pieces
# Trees are laid end to end and cut into chains of balanced length, so only a
# chain that holds a tree boundary changes tree.
set flop_count [llength $flops]
set lengths {}
for { set k 0 } { $k < $chain_count } { incr k } {
  lappend lengths [expr { $flop_count / $chain_count + ($k < $flop_count % $chain_count) }]
}
set tree_members {}
foreach tree $tree_order {
  dict set tree_members $tree {}
}
foreach inst $flops {
  set bbox [$inst getBBox]
  set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu }]
  set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu }]
  dict lappend tree_members [dict get $tree_of [$inst getName]] [list $x $y [$inst getName]]
}

set chains [lrepeat $chain_count {}]
set chain 0
set room [lindex $lengths 0]
set descending 0
foreach tree $tree_order {
  set members [dict get $tree_members $tree]
  if { [llength $members] == 0 } {
    continue
  }
  # alternate sweep direction so that a chain crossing into the next tree stays on the same side
  if { $descending } {
    set members [lsort -real -decreasing -index 0 $members]
  } else {
    set members [lsort -real -index 0 $members]
  }
  set descending [expr { !$descending }]
  while { [llength $members] > 0 } {
    if { $room == 0 } {
      incr chain
      set room [lindex $lengths $chain]
    }
    set take [expr { min($room, [llength $members]) }]
    set piece [lrange $members 0 $take-1]
    set members [lrange $members $take end]
    incr room -$take

    # each piece runs up its first half and back down its second
    set half [expr { ($take + 1) / 2 }]
    set order [concat [scan_serpentine [lrange $piece 0 $half-1]] \
      [lreverse [scan_serpentine [lrange $piece $half end]]]]
    set names [lmap item $order { lindex $item 2 }]

    # move inner synchronizer stages away from the end of the piece
    set last [expr { [llength $names] - 1 }]
    if { [dict exists $sync_inner [lindex $names $last]] } {
      set swap $last
      while { $swap >= 0 && [dict exists $sync_inner [lindex $names $swap]] } {
        incr swap -1
      }
      if { $swap < 0 } {
        utl::error FLW 909 "chain $chain holds only synchronizer stages in $tree: $names"
      }
      set moved [lindex $names $swap]
      lset names $swap [lindex $names $last]
      lset names $last $moved
    }
    set chain_members [lindex $chains $chain]
    lappend chain_members {*}$names
    lset chains $chain $chain_members
  }
}

# stitching
set lockups 0
set chain_rows {}
set wire_length 0.0
for { set k 0 } { $k < $chain_count } { incr k } {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 910 "scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [scan_new_net $block "scan_in_$k"]
    $scan_in connect $net
  }

  set previous NULL
  set position 0
  foreach name [lindex $chains $k] {
    set inst [$block findInst $name]
    set tree [dict get $tree_of $name]
    if { $previous != "NULL" } {
      set previous_tree [dict get $tree_of [$previous getName]]
      lassign [$previous getLocation] x y
      lassign [$inst getLocation] next_x next_y
      set wire_length [expr { $wire_length + abs($next_x - $x) + abs($next_y - $y) }]
      if { $previous_tree != $tree } {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$lockup findITerm D] connect $net
        set net [scan_output_net $block [$lockup findITerm Q] "scan_lockup_${k}_${lockups}_q"]
        lappend chain_rows [list $k $position [$lockup getName] $previous_tree no]
        incr position
        incr lockups
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_output_net $block [$inst findITerm QN] "scan_chain_${k}_$position"]
    lappend chain_rows [list $k $position $name $tree yes]
    incr position
    set previous $inst
  }

  # The RTL ties scan_out low. A port that shares its net gets a net of its
  # own. Otherwise the driver is cut off and the logic that then drives
  # nothing is removed. A buffer from the last stage drives the port.
  set port_net [$scan_out getNet]
  set dead {}
  if { $port_net != "NULL" } {
    set shared [expr { [llength [$port_net getBTerms]] > 1 }]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] } {
        set shared 1
      }
    }
    if { $shared } {
      # a net keeping the port's name would be written as the port
      $scan_out disconnect
      if { [$port_net getName] == [$scan_out getName] } {
        $port_net rename "scan_out_${k}_shared"
      }
      set port_net NULL
    } else {
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        lappend dead [[$iterm getInst] getName]
      }
    }
  }
  if { $port_net == "NULL" } {
    set port_net [scan_new_net $block "scan_out_$k"]
    $scan_out connect $port_net
  }
  while { [llength $dead] > 0 } {
    set inst [$block findInst [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if { $inst == "NULL" || [[$inst getMaster] isBlock]
         || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if { $input_net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set used 1
      } elseif { [$iterm isInputSignal] } {
        lappend inputs $input_net
      }
    }
    if { $used } {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if { [llength [$input_net getBTerms]] > 0 } {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$input_net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend drivers [[$iterm getInst] getName]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$input_net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $input_net
        lappend dead {*}$drivers
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  lassign [$scan_out getFirstPinLocation] placed x y
  if { !$placed } {
    lassign [$previous getLocation] x y
  }
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}
global_connect

# chain list
set list_file [open $chain_list_path w]
puts $list_file "# chain position instance tree inverting"
foreach row $chain_rows {
  puts $list_file [join $row " "]
}
close $list_file

set tree_counts {}
foreach tree $tree_order {
  dict set tree_counts $tree [llength [dict get $tree_members $tree]]
}
utl::info FLW 918 "stitched $flop_count scan flops into $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops with $lockups lockup latches;\
  trees $tree_counts; [dict size $sync_inner] inner synchronizer stages kept off chain ends;\
  [format %.0f [expr { $wire_length / $dbu }]] um of stitch distance; list in $chain_list_path"

# scan_en reaches every scan flop and test enable. The functional constraints
# hold it by case analysis, which leaves it out of placement repair, so it is
# buffered here with the case analysis lifted, once the chains are stitched.
if { !$scan_standalone } {
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

source [file join [file dirname [info script]] scan_check.tcl]

if { $scan_standalone } {
  write_db $::env(SCAN_STITCH_OUTPUT)
}
