# Clock tree: placed pix_clk tree from the pin to the leaves, hclk by the tree builder
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/4_place.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/5_clock_tree.odb"}]
set out_def [file rootname $out_db].def

read_db $in_db
read_liberty $slow_lib
read_liberty $sram_lib
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Geometry
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set middle_x [expr {($core_x1 + $core_x2) / 2}]
set west_x2 $core_x1
set east_x1 $core_x2
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $middle_x} {
      set west_x2 [expr {max($west_x2, [microns [$box xMax]])}]
    } else {
      set east_x1 [expr {min($east_x1, [microns [$box xMin]])}]
    }
  }
}
set spine_x [expr {($west_x2 + $east_x1) / 2}]
set east_x2 $east_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] xMin]] >= $middle_x} {
    set east_x2 [expr {max($east_x2, [microns [[$inst getBBox] xMax]])}]
  }
}
set middle_y [expr {($core_y1 + $core_y2) / 2}]

# Clock gates
# The wrapper's small gate is slow into any wire (0.73 ns into 50 fF at ss,
# against 0.45 ns for the fourfold drive), so the layout swaps in the
# strongest gate of the same family.
set clock_net [[$block findBTerm pix_clk] getNet]
set pixel_gates {}
set fabric_gated_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    lappend pixel_gates $inst
    replace_cell [sta::db_to_sta_inst $inst] $clock_gate
  }
}
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    lappend fabric_gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# Places and clusters
# Sinks are split at the median of the longer side of their box until a part
# has few enough members and a small enough box. A member is a list whose
# first item is a pin or a list of pins and whose next two are its place.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc split_sinks {points most span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $most && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
    [split_sinks [lrange $sorted $half end] $most $span]]
}
proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc place_at {inst x y} {
  $inst setLocation [dbu [expr {$x - [microns [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Leaves
# The sinks of each gate are split into leaves of at most leaf_fanout pins
# within leaf_span. The gate moves to the middle of its first leaf, and each
# other leaf gets a copy of the gate at its middle, on the same clock, enable
# and test enable, so a gate never drives a long wire and every register
# sees exactly one gate below the taps. leaf_clusters returns the leaves of
# a list of sinks as {sinks x y}.
proc leaf_clusters {iterms} {
  global leaf_fanout leaf_span
  set points [lmap iterm $iterms {concat [list $iterm] [pin_place $iterm]}]
  set leaves {}
  foreach cluster [split_sinks $points $leaf_fanout $leaf_span] {
    lappend leaves [concat [list [lmap point $cluster {lindex $point 0}]] [middle $cluster]]
  }
  return $leaves
}
set ungated {}
foreach iterm [loads_of $clock_net] {
  if {[lsearch -exact $pixel_gates [$iterm getInst]] < 0} {
    lappend ungated $iterm
  }
}
set leaf_inputs {}
set gate_copies {}
foreach gate $pixel_gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set copy 0
  foreach leaf [leaf_clusters [loads_of $output_net]] {
    lassign $leaf sinks x y
    if {$copy == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copy"]
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output_net getName]_copy_$copy"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      lappend gate_copies $driver
    }
    place_at $driver $x $y
    lappend leaf_inputs [$driver findITerm CLK]
    incr copy
  }
}

# Ungated sinks
# Sinks on the port's net that no gate drives (control flops, synchronizers,
# macro clock pins, collected before the copies) are split into leaves the same way, and each leaf gets a
# buffer that stands in for the gate's delay.
set stand_ins {}
foreach leaf [leaf_clusters $ungated] {
  lassign $leaf sinks x y
  set name clk_ungated_[llength $stand_ins]
  set inst [insert_buffer -buffer_cell $stand_in_buffer -load_pins [lmap iterm $sinks {sta::db_to_sta_pin $iterm}] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  lappend stand_ins [sta::sta_to_db_inst $inst]
  lappend leaf_inputs [[sta::sta_to_db_inst $inst] findITerm A]
}
puts [format "clock leaves: %d gates, %d copies of them, %d stand-ins" \
  [llength $pixel_gates] [llength $gate_copies] [llength $stand_ins]]

# Leaf buffers
# A gate into its 24 registers gave 0.43 ns of slew at ss and 0.28 ns at tt,
# where sign-off allows 0.15 ns at the clock pins. Each gate, copy and
# stand-in therefore drives one strong buffer beside it, and the buffer
# drives the leaf. The gate into that one input is faster than into the
# leaf, so the path grows by little.
set leaf_buffers_placed {}
foreach driver [concat $pixel_gates $gate_copies $stand_ins] {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_net [$iterm getNet]
    }
  }
  set sinks [lmap iterm [loads_of $leaf_net] {sta::db_to_sta_pin $iterm}]
  set name clk_leaf_[llength $leaf_buffers_placed]
  set buffer [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $sinks \
    -location [pin_place [$driver findITerm [expr {[lsearch -exact $stand_ins $driver] < 0 ? "GCLK" : "X"}]]] \
    -buffer_name $name -net_name $name]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm A] getNet] setSigType CLOCK
  lappend leaf_buffers_placed $buffer
  set leaf_buffer_of($driver) $buffer
}

# Tree cells
# Each call puts a cell at the given place, moves the given loads from the
# port's net to its output and ties its input to the port's net, so the
# tree grows from the leaves up. Every path from the port passes one trunk,
# arm, sector and tap inverter, so the sinks see the port's polarity. The
# new nets are marked as clock nets, so that the estimates price them on the
# clock layers; otherwise they are priced as met1 signal wires.
set tree_cells {}
proc tree_cell {master_name loads x y name} {
  global block clock_net tree_cells
  set master [[ord::get_db] findMaster $master_name]
  # A Verilog module can't hold an instance and a net of one name, so the cell takes a suffix.
  set inst [odb::dbInst_create $block $master ${name}_cell]
  place_at $inst $x $y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $clock_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend tree_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Taps
# The gates, copies and stand-ins are split into taps of at most
# clock_tap_fanout within clock_tap_span, each driven by an inverter at
# their middle.
set points [lmap iterm $leaf_inputs {concat [list $iterm] [pin_place $iterm]}]
set taps {}
foreach cluster [split_sinks $points $clock_tap_fanout $clock_tap_span] {
  lassign [middle $cluster] x y
  set input [tree_cell $clock_tap_cell [lmap point $cluster {lindex $point 0}] $x $y clk_tap_[llength $taps]]
  lappend taps [list $input $x $y]
}

# Sectors and arms
# The taps of each column's south and north half, and of each quarter of
# the height in the west column, are split into sectors of at most
# clock_sector_fanout, each driven by an inverter at their middle. The
# sectors of one part hang on an arm inverter: at the centre of the spine
# for the spine and the east, at the middle of its taps in the west. The
# spine's arms are as strong as the others, because they reach as far
# north and south (a clkinv_8 there took 0.76 ns into 0.36 pF).
# With clock_east_arms set to apart, the taps in the east column's channels get arms of their
# own at the centre, and the east arms keep the taps east of the column.
set band_height [expr {($core_y2 - $core_y1) / 4}]
set east_apart [expr {[info exists clock_east_arms] && $clock_east_arms eq "apart"}]
foreach tap $taps {
  lassign $tap input x y
  if {$x < $west_x2} {
    set part 0,[expr {min(3, int(($y - $core_y1) / $band_height))}]
  } elseif {$east_apart && $x > $east_x1 && $x <= $east_x2} {
    set part 3,[expr {$y < $middle_y ? 0 : 1}]
  } else {
    set part [expr {$x > $east_x1 ? 2 : 1}],[expr {$y < $middle_y ? 0 : 1}]
  }
  lappend part_taps($part) $tap
}
set sectors 0
foreach part [lsort [array names part_taps]] {
  lassign [split $part ,] column row
  set arm_inputs {}
  foreach members [split_sinks $part_taps($part) $clock_sector_fanout inf] {
    lassign [middle $members] x y
    lappend arm_inputs [tree_cell $clock_sector_cell [lmap member $members {lindex $member 0}] $x $y \
      clk_sector_$sectors]
    puts [format "clock sector %d: (%.0f, %.0f), %d taps" $sectors $x $y [llength $members]]
    incr sectors
  }
  if {$column == 0} {
    lassign [middle $part_taps($part)] x y
    set arm [tree_cell $clock_arm_cell $arm_inputs $x $y clk_arm_${column}_$row]
    if {$east_apart && $row >= 2} {
      lappend north_inputs $arm
    } else {
      lappend west_inputs $arm
    }
  } else {
    set x [expr {$spine_x - 30.0 + 20.0 * $column}]
    set y [expr {$middle_y - 40.0 + 30.0 * $row}]
    set arm [tree_cell $clock_arm_cell $arm_inputs $x $y clk_arm_${column}_$row]
    if {$east_apart && $column == 2} {
      lappend east_inputs $arm
    } elseif {$east_apart && $column == 3} {
      lappend channel_inputs $arm
    } else {
      lappend centre_inputs $arm
    }
  }
}
puts [format "clock tree: %d taps, %d sectors" [llength $taps] $sectors]

# Trunks
# Two inverters at the clock pin drive the trunk to the centre of the spine
# and the west arms. The trunk wire runs on met3 and met4, whose resistance
# is low enough that a strong driver beats repeaters.
set pin_box [[$block findBTerm pix_clk] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_inputs [list [tree_cell $clock_trunk_cell $centre_inputs [expr {$core_x1 + 4.0}] $pin_y clk_trunk] \
  [tree_cell $clock_trunk_cell $west_inputs [expr {$core_x1 + 4.0}] [expr {$pin_y + 10.0}] clk_trunk_west]]
# With the channels' arms apart, six arms stand at the centre, too many for one trunk (0.75 ns
# at their inputs in a trial), so the channels' arms and the east region's get a trunk each. The
# west trunk's wire reached 0.77 ns at its farthest arm, in the north margin 3 mm from the pin,
# so the two northern quarters of the west get a trunk of their own as well.
if {$east_apart} {
  lappend trunk_inputs [tree_cell $clock_trunk_cell $channel_inputs [expr {$core_x1 + 4.0}] [expr {$pin_y + 20.0}] clk_trunk_channel]
  lappend trunk_inputs [tree_cell $clock_trunk_cell $east_inputs [expr {$core_x1 + 4.0}] [expr {$pin_y + 30.0}] clk_trunk_east]
  lappend trunk_inputs [tree_cell $clock_trunk_cell $north_inputs [expr {$core_x1 + 4.0}] [expr {$pin_y + 40.0}] clk_trunk_north]
}
# With clock_root_buffer set, one buffer at the pin drives both trunk inverters, so the
# port's driver sees one small input and the trunks get a sharp edge.
if {$clock_root_buffer ne ""} {
  tree_cell $clock_root_buffer $trunk_inputs [expr {$core_x1 + 4.0}] [expr {$pin_y + 5.0}] clk_root
}
puts [format "clock tree: %d cells from the pin to the taps" [llength $tree_cells]]

# Legalize the placed tree
# conb_1 beside some cells breaks the npc.2 spacing rule, so tie cells keep a
# site free on each side in every legalization.
global_connect
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
set clock_cells [concat $tree_cells $gate_copies $pixel_gates $stand_ins $leaf_buffers_placed]
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Delay pads
# The paths from the pin differ in wire and load, and the gates, copies
# and stand-ins nearest the centre and the lightly loaded macro pins come
# early. In each round every leaf driver whose latest sink arrives more than
# clock_pad_window before the latest sink of the tree gets one more delay
# buffer in front of its clock input, so the early end of the spread moves
# up to the late end while the latest path stays as it is. A sink that is
# early by more than the window against its own leaf as well, such as a
# macro clock pin in a leaf of registers, gets a buffer of its own at its
# pin. The rounds go on until nothing is early, so the tree is written as
# it was last measured.
set_propagated_clock [get_clocks pix_clk]
set leaf_drivers [concat $pixel_gates $gate_copies $stand_ins]
proc output_loads {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [loads_of [$iterm getNet]]
    }
  }
}
proc clock_input {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
}
proc add_pad {iterm} {
  global pads clock_pad_cell
  set name clk_pad_[llength $pads]
  set pad [insert_buffer -buffer_cell $clock_pad_cell -load_pins [sta::db_to_sta_pin $iterm] \
    -location [pin_place $iterm] -buffer_name $name -net_name $name]
  lappend pads [sta::sta_to_db_inst $pad]
}
foreach driver $leaf_drivers {
  set driver_sinks($driver) [output_loads $leaf_buffer_of($driver)]
}
set pads {}
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set all_arrivals {}
  foreach driver $leaf_drivers {
    set arrivals($driver) {}
    foreach load $driver_sinks($driver) {
      lappend arrivals($driver) [list $load [get_property [sta::db_to_sta_pin $load] arrival_max_rise]]
    }
    set times [lmap item $arrivals($driver) {lindex $item 1}]
    set latest($driver) [tcl::mathfunc::max {*}$times]
    lappend all_arrivals {*}$times
  }
  set latest_all [tcl::mathfunc::max {*}$all_arrivals]
  set earliest_all [tcl::mathfunc::min {*}$all_arrivals]
  set bound [expr {$latest_all - $clock_pad_window}]
  set padded_drivers 0
  set padded_sinks 0
  foreach driver $leaf_drivers {
    if {$latest($driver) < $bound} {
      add_pad [clock_input $driver]
      incr padded_drivers
      continue
    }
    foreach item $arrivals($driver) {
      lassign $item load arrival
      if {$arrival < $bound && $arrival < $latest($driver) - $clock_pad_window} {
        add_pad $load
        incr padded_sinks
      }
    }
  }
  puts [format "clock pads: round %d, sinks %.3f to %.3f ns, %d leaf drivers and %d sinks padded" \
    $round $earliest_all $latest_all $padded_drivers $padded_sinks]
  if {$padded_drivers + $padded_sinks == 0} {
    break
  }
  if {$round >= $clock_pad_rounds} {
    error "clock pads: still early sinks after $round rounds"
  }
  detailed_placement
}
foreach inst $pads {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $clock_cells $pads] {sta::db_to_sta_inst $inst}]

# Fabric clock
# hclk serves only the AHB slave and its half of the crossing, near its pin,
# so the tree builder makes its whole tree.
set fabric_nets [lmap net $fabric_gated_nets {sta::db_net_to_sta $net}]
lappend fabric_nets [get_nets -of_objects [get_ports hclk]]
clock_tree_synthesis -clk_nets $fabric_nets -root_buf $clock_buffer -buf_list $leaf_buffers \
  -max_skew $leaf_skew
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Tree wires at the default rule
# A double-width rule with double spacing made the router step the long
# tree nets between met3 and met4 tracks every 14 um of met3, through single
# via3 cuts of 3.41 ohm, which cost more than the width saved (the routed
# trunk summed 737 ohm). At the default rule they run straight, as the
# placement estimate prices them.

write_db $out_db
write_def $out_def
