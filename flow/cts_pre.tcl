set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, where the tree runs
set_wire_rc -clock -layer M5

# root mux and divider gates
# each divider gate is the source of a generated clock, and the root mux is
# the cell that drives the gates' clock inputs
global clock_root_cells divider_gates root_mux
set divider_gates {}
set root_drivers {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach pin [get_property $clock sources] {
    set gate [get_cells -of_objects $pin]
    lappend divider_gates [get_full_name $gate]
    set gate_clock [get_pins -of_objects $gate -filter "is_clock"]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"] {
      lappend root_drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
set divider_gates [lsort -unique $divider_gates]
set root_drivers [lsort -unique $root_drivers]
if { [llength $divider_gates] != 2 || [llength $root_drivers] != 1 } {
  utl::error FLW 860 "found [llength $divider_gates] divider gates and [llength $root_drivers] root drivers,\
    expected two gates behind the root mux"
}
set root_mux [lindex $root_drivers 0]

# macro clock pins
# they leave the tree during its construction and are joined to the register
# tree afterwards, so that no separate macro tree is built
global macro_clock_pins
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_register_clock] } {
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 864 "[llength $macro_clock_pins] macro clock pins taken off the tree"

# root split
# the root mux drives one buffer, which feeds every other load of its net, and
# the two divider gates. The gates' clock inputs leave the net while the trees
# are built and are joined straight to the root mux afterwards. Otherwise the
# tree builder takes each gate for a register sink at the leaves of the
# clk_core tree and pads its input to the registers' latency, ahead of the
# whole divided tree. The post-tree hook then balances the clk_core tree
# against the divided trees with a chain of buffers ahead of the earlier side.
set root_net [[[$block findInst $root_mux] getFirstOutput] getNet]
set split_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set split_buffer [odb::dbInst_create $block $split_master clk_core_root_buffer]
set split_net [odb::dbNet_create $block clk_core_tree]
$split_net setSigType CLOCK
global divider_clock_pins
set divider_clock_pins {}
set moved 0
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [lsearch -exact $divider_gates [$inst getName]] >= 0 } {
    lappend divider_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    continue
  }
  $iterm disconnect
  [$inst findITerm [[$iterm getMTerm] getName]] connect $split_net
  incr moved
}
foreach iterm [$split_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm connect $root_net
  } elseif { [$iterm isOutputSignal] } {
    $iterm connect $split_net
  }
}
utl::info FLW 865 "root net [$root_net getName] split: $moved loads behind clk_core_root_buffer,\
  [llength $divider_clock_pins] divider gate clock pins off the net"
global root_net_name
set root_net_name [$root_net getName]
set clock_root_cells [concat $divider_gates [list $root_mux clk_core_root_buffer]]

# buffer at the clock pin
# a strong buffer on the row above the pin drives the trunk to the root
# cells, so that the port's own drive sees one short wire
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_master [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
set pin_buffer [odb::dbInst_create $block $pin_master clk_core_pin_buffer]
set pin_trunk [odb::dbNet_create $block clk_core_trunk]
$pin_trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $mterm] connect $pin_trunk
  }
}
foreach iterm [$pin_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm connect $port_net
  } elseif { [$iterm isOutputSignal] } {
    $iterm connect $pin_trunk
  }
}
set core [$block getCoreArea]
set first_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMin] == [$core yMin] && $pin_x >= [$row_box xMin] && $pin_x <= [$row_box xMax] } {
    set first_row $row
  }
}
if { $first_row == "" } {
  utl::error FLW 867 "no row above the clk_core pin"
}
set row_box [$first_row getBBox]
set site_width [[$first_row getSite] getWidth]
set x [expr { $pin_x - [$pin_master getWidth] / 2 }]
set x [expr { max([$row_box xMin], min($x, [$row_box xMax] - [$pin_master getWidth])) }]
set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width }]

# the channel's rows end in fixed end caps and taps, so the buffer takes the
# free sites nearest the pin
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isFixed] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
       && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax] } {
    lappend fixed_boxes [list [$box xMin] [$box xMax]]
  }
}
set width [$pin_master getWidth]
set free ""
for { set step 0 } { $step * $site_width <= [$row_box dx] } { incr step } {
  foreach candidate [list [expr { $x - $step * $site_width }] [expr { $x + $step * $site_width }]] {
    if { $candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax] } {
      continue
    }
    set clear 1
    foreach fixed $fixed_boxes {
      if { $candidate < [lindex $fixed 1] && $candidate + $width > [lindex $fixed 0] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      set free $candidate
      break
    }
  }
  if { $free != "" } {
    break
  }
}
if { $free == "" } {
  utl::error FLW 866 "no free sites for the clock pin buffer in the row above the pin"
}
set x $free
$pin_buffer setOrient [$first_row getOrient]
$pin_buffer setLocation $x [$row_box yMin]
$pin_buffer setPlacementStatus FIRM
utl::info FLW 868 [format "clk_core_pin_buffer %s at %.3f %.3f um" $::env(CLOCK_PIN_BUFFER) \
  [expr { double($x) / $dbu }] [expr { double([$row_box yMin]) / $dbu }]]

# clock gates beside their registers
# a gate with more sinks than a leaf cluster is cloned, one copy for each
# group of neighbouring sinks, and every copy stands at its group's centre.
# Each register is then one gate away from the register tree's leaves, and
# a gate's enable is checked against a clock arrival close to its
# registers'. The copies share the gate's enable and test enable.
# A group is also halved while its registers spread over more than
# CLOCK_GROUP_SPAN um in either direction, since the driver reaches them on
# one net (run 016's first trial had a gate copy with registers 125 um apart,
# 130 ps of clock slew and the latest arrival of its clock).
# A group with sinks on both sides of a macro is split at the macro, since
# its net has to go round the macro on the thin layers (run 023's global
# routes: one gate with 12 registers on either side of an SQE bank, 120 um
# of wire and 143 ps of clock slew at TT).
proc macro_split { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if { $left >= $x_max || $right <= $x_min || $bottom >= $y_max || $top <= $y_min } {
      continue
    }
    foreach {index low high} [list 1 $left $right 2 $bottom $top] {
      set below [lmap sink $sinks { expr { [lindex $sink $index] <= $low ? $sink : [continue] } }]
      set above [lmap sink $sinks { expr { [lindex $sink $index] >= $high ? $sink : [continue] } }]
      if { [llength $below] > 0 && [llength $above] > 0 && [llength $below] + [llength $above] == [llength $sinks] } {
        return [list $below $above]
      }
    }
  }
  return {}
}

proc sink_groups { sinks size } {
  set count [llength $sinks]
  if { $count > 1 } {
    set parts [macro_split $sinks]
    if { [llength $parts] == 2 } {
      return [concat [sink_groups [lindex $parts 0] $size] [sink_groups [lindex $parts 1] $size]]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span_limit [expr { round($::clock_group_span * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  if { $count <= 1 || ($count <= $size && $x_span <= $span_limit && $y_span <= $span_limit) } {
    return [list $sinks]
  }
  set parts [expr { max(2, ($count + $size - 1) / $size) }]
  set first_parts [expr { $parts / 2 }]
  set first_count [expr { max(1, round(double($count) * $first_parts / $parts)) }]
  set index [expr { $x_span >= $y_span ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  return [concat [sink_groups [lrange $sorted 0 [expr { $first_count - 1 }]] $size] \
    [sink_groups [lrange $sorted $first_count end] $size]]
}

set ::clock_group_span 30.0
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# gates with more than CLOCK_GATE_STRONG_SINKS registers take the strong
# gate. On run 023's global routes an ICGx4 with 22 registers gave 61 to 87
# ps of clock slew at TT against 60, ICGx5 52 to 79 ps and ICGx8DC 36 to
# 67 ps. ICGx8DC loads the tree with 6.4 fF against 2.4, so it serves only
# the largest groups.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set strong_master [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG_CELL)]
set strong_gates 0
set gates 0
set copies 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match ICG* $master_name] || [lsearch -exact $divider_gates [$inst getName]] >= 0 } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $inst swapMaster $gate_master
  incr gates
  set index 0
  foreach group [sink_groups $sinks $::env(CLOCK_GATE_MAX_SINKS)] {
    set group_x 0
    set group_y 0
    foreach sink $group {
      incr group_x [lindex $sink 1]
      incr group_y [lindex $sink 2]
    }
    set group_x [expr { $group_x / [llength $group] - [$gate_master getWidth] / 2 }]
    set group_y [expr { $group_y / [llength $group] }]
    set master $gate_master
    if { [llength $group] > $::env(CLOCK_GATE_STRONG_SINKS) } {
      set master $strong_master
      incr strong_gates
    }
    set group_x [expr { $group_x + [$gate_master getWidth] / 2 - [$master getWidth] / 2 }]
    if { $index == 0 } {
      set gate $inst
      $gate swapMaster $master
    } else {
      set gate [odb::dbInst_create $block $master [$inst getName]_copy_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_copy_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        set load [$iterm getInst]
        set mterm [[$iterm getMTerm] getName]
        $iterm disconnect
        [$load findITerm $mterm] connect $net
      }
      incr copies
    }
    $gate setLocation $group_x $group_y
    $gate setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 869 "$gates clock gates as $::env(CLOCK_GATE_CELL), $copies copies added for groups of at most\
  $::env(CLOCK_GATE_MAX_SINKS) sinks, $strong_gates of the gates and copies as $::env(CLOCK_GATE_STRONG_CELL)"

# ungated registers in groups
# registers on a root net, the clk_core tree's or a divider gate's output,
# are split into groups like a gate's registers, and each group gets a
# clock buffer at its centre. Every register then stands one driver, a gate
# copy or a group buffer, below the tree's sinks, and the tree is built on
# the root nets alone, so that the builder balances one set of sinks and
# adds no tree below a driver (run 015's tree kept the ungated registers on
# a tree of their own and padded it with about 110 ps of buffers to meet
# the gate copies' sub-trees).
global clock_root_nets
set clock_root_nets [list [$split_net getName]]
foreach gate $divider_gates {
  lappend clock_root_nets [[[[$block findInst $gate] findITerm GCLK] getNet] getName]
}
set group_master [[ord::get_db] findMaster $::env(CLOCK_GROUP_BUFFER)]
set group_buffers 0
foreach root_name $clock_root_nets {
  set root [$block findNet $root_name]
  set sinks {}
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_register_clock] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  foreach group [sink_groups $sinks $::env(CLOCK_GATE_MAX_SINKS)] {
    set group_x 0
    set group_y 0
    foreach sink $group {
      incr group_x [lindex $sink 1]
      incr group_y [lindex $sink 2]
    }
    set buffer [odb::dbInst_create $block $group_master clock_group_buffer_$group_buffers]
    set net [odb::dbNet_create $block clock_group_net_$group_buffers]
    $net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      set load [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $mterm] connect $net
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $root
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $buffer setLocation [expr { $group_x / [llength $group] - [$group_master getWidth] / 2 }] \
      [expr { $group_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr group_buffers
  }
}
utl::info FLW 883 "$group_buffers group buffers $::env(CLOCK_GROUP_BUFFER) for the ungated registers of\
  [join $clock_root_nets {, }]"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_root_nets}"

# sinks of the root nets, checked once the tree is built
global root_sinks
set root_sinks {}
foreach root_name $clock_root_nets {
  foreach iterm [[$block findNet $root_name] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend root_sinks [list $root_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}

# the root mux in the fastest threshold voltage, since every clock passes it
set mux_master AO22x2_ASAP7_75t_SL
[$block findInst $root_mux] swapMaster [[ord::get_db] findMaster $mux_master]
utl::info FLW 884 "root mux $root_mux as $mux_master"

# sink centroid
set sink_x 0.0
set sink_y 0.0
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set sink_x [expr { $sink_x + $x }]
  set sink_y [expr { $sink_y + $y }]
}
set sink_x [expr { round($sink_x / [llength $sinks]) }]
set sink_y [expr { round($sink_y / [llength $sinks]) }]
utl::info FLW 861 [format "%d clock sinks, centroid at %.3f %.3f um" [llength $sinks] \
  [expr { double($sink_x) / $dbu }] [expr { double($sink_y) / $dbu }]]

# the cells stand side by side on the row nearest the centroid. A centroid
# inside a macro or within 2 um of it moves to the nearest row outside.
set halo [expr { round(2.0 * $dbu) }]
set macro_boxes {}
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  } elseif { [$inst isFixed] && [lsearch -exact $clock_root_cells [$inst getName]] < 0 } {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set group_width 0
foreach name $clock_root_cells {
  incr group_width [[[$block findInst $name] getMaster] getWidth]
}
set best_row ""
set best_distance ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set x [expr { $sink_x - $group_width / 2 }]
  set x [expr { max([$row_box xMin], min($x, [$row_box xMax] - $group_width)) }]
  set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width }]
  set y [$row_box yMin]
  if { [dict exists $fixed_spans $y] } {
    foreach span [lsort -integer -index 0 [dict get $fixed_spans $y]] {
      lassign $span fixed_start fixed_end
      if { $x < $fixed_end && $x + $group_width > $fixed_start } {
        set x $fixed_end
      }
    }
  }
  set blocked [expr { $x + $group_width > [$row_box xMax] }]
  foreach box $macro_boxes {
    if { $x < [$box xMax] + $halo && $x + $group_width > [$box xMin] - $halo
         && $y < [$box yMax] + $halo && $y + [$row_box dy] > [$box yMin] - $halo } {
      set blocked 1
      break
    }
  }
  if { $blocked } {
    continue
  }
  set distance [expr { abs($x + $group_width / 2 - $sink_x) + abs($y + [$row_box dy] / 2 - $sink_y) }]
  if { $best_distance == "" || $distance < $best_distance } {
    set best_distance $distance
    set best_row [list $x $y [$row getOrient]]
  }
}
if { $best_row == "" } {
  utl::error FLW 862 "no row has room for the root clock cells"
}

# placed FIRM, because the tree builder otherwise clones or moves them
lassign $best_row x y orient
foreach name $clock_root_cells {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 863 [format "%-40s %-22s at %.3f %.3f um" $name [[$inst getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr x [[$inst getMaster] getWidth]
}


