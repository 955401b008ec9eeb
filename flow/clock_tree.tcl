# Clock tree: placed pix_clk tree from the pin to the leaves, hclk by the tree builder
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/4_place.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/5_clock_tree.odb"}]
set out_def [file rootname $out_db].def

read_db $in_db
read_liberty $slow_lib
read_liberty $sram_lib
read_sdc $::env(SDC_FILE)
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
      set west_x1 [microns [$box xMin]]
    } else {
      set east_x1 [expr {min($east_x1, [microns [$box xMin]])}]
      set east_x2 [microns [$box xMax]]
    }
  }
}
set spine_x [expr {($west_x2 + $east_x1) / 2}]
set column_x [list [expr {($core_x1 + $west_x1) / 2}] $spine_x [expr {($east_x2 + $core_x2) / 2}]]
set core_height [expr {$core_y2 - $core_y1}]
set middle_y [expr {$core_y1 + $core_height / 2}]
set tap_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend tap_y [expr {$core_y1 + (2 * $row + 1) * $core_height / 8}]
}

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

# Sink groups
# Each group of sinks is driven through a branch and a leaf level. The
# registers behind a gate form one group. Sinks on the port's net that no
# gate drives (control flops, synchronizers, macro clock pins) form one group
# for each tap, behind a buffer that stands in for the gate's delay, so that
# gated and ungated sinks pass the same stages.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc nearest_tap {x y} {
  global taps
  set best 0
  set best_distance ""
  for {set tap 0} {$tap < [llength $taps]} {incr tap} {
    lassign [lindex $taps $tap] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}
set taps {}
foreach x $column_x {
  foreach y $tap_y {
    lappend taps [list $x $y]
  }
}
set ungated {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $pixel_gates [$iterm getInst]] < 0} {
    lappend ungated $iterm
  }
}
foreach iterm $ungated {
  lappend ungated_sinks([nearest_tap {*}[pin_place $iterm]]) $iterm
}

# Clusters
# Sinks are split at the median of the longer side of their box until a part
# has few enough pins and a small enough box. Each part is a list of
# {iterm x y}.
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

# Branch and leaf buffers
# Leaves are placed at the middle of their registers, branches at the middle
# of their leaves, and a group of several branches gets a root buffer at
# its driver. Returns the number of branches.
set leaf_cells {}
proc build_leaves {iterms name driver} {
  global clock_buffer leaf_fanout leaf_span branch_fanout leaf_cells
  set points [lmap iterm $iterms {concat $iterm [pin_place $iterm]}]
  set leaves {}
  set count 0
  foreach cluster [split_sinks $points $leaf_fanout $leaf_span] {
    set pins [lmap point $cluster {sta::db_to_sta_pin [lindex $point 0]}]
    set inst [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [middle $cluster] \
      -buffer_name ${name}_leaf_$count -net_name ${name}_leaf_$count]
    lappend leaf_cells $inst
    set input [sta::sta_to_db_pin [get_pins -of_objects $inst -filter "direction == input"]]
    lappend leaves [concat $input [middle $cluster]]
    incr count
  }
  set branches [split_sinks $leaves $branch_fanout inf]
  set branch 0
  foreach group $branches {
    set pins [lmap point $group {sta::db_to_sta_pin [lindex $point 0]}]
    set place [expr {[llength $branches] == 1 ? [pin_place $driver] : [middle $group]}]
    lappend leaf_cells [insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
      -location $place -buffer_name ${name}_branch_$branch -net_name ${name}_branch_$branch]
    incr branch
  }
  if {[llength $branches] > 1} {
    set pins {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    lappend leaf_cells [insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
      -location [pin_place $driver] -buffer_name ${name}_root -net_name ${name}_root]
  }
  return [llength $branches]
}

# Gates beside their registers
# A gate moves to the middle of its registers, so that the strong tap drives
# the long wire to it and the gate drives only its own branch.
foreach gate $pixel_gates {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [concat $iterm [pin_place $iterm]]
    }
  }
  lassign [middle $points] x y
  $gate setLocation [dbu [expr {$x - [microns [[$gate getMaster] getWidth]] / 2}]] [dbu $y]
}
detailed_placement

# Leaves behind the gates
# A group that needs more than one branch gets a root buffer beside its gate
# and hangs on the arm of its column, two inverters above the taps, which
# makes up for its extra stage.
set group 0
array unset arm_sinks
foreach gate $pixel_gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set branches [build_leaves $loads clk_group_$group [$gate findITerm GCLK]]
  set input [$gate findITerm CLK]
  lassign [pin_place $input] x y
  if {$branches > 1} {
    set nearest 0
    foreach column {1 2} {
      if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
        set nearest $column
      }
    }
    lappend arm_sinks($nearest) $input
  } else {
    lappend tap_sinks([nearest_tap $x $y]) $input
  }
  incr group
}

# Leaves of the ungated sinks
foreach tap [lsort -integer [array names ungated_sinks]] {
  set points [lmap iterm $ungated_sinks($tap) {concat $iterm [pin_place $iterm]}]
  set pins [lmap iterm $ungated_sinks($tap) {sta::db_to_sta_pin $iterm}]
  set inst [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [middle $points] \
    -buffer_name clk_group_$group -net_name clk_group_$group]
  lappend leaf_cells $inst
  set net [[sta::sta_to_db_inst $inst] findITerm X]
  set loads {}
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  build_leaves $loads clk_group_$group $net
  lappend tap_sinks($tap) [[sta::sta_to_db_inst $inst] findITerm A]
  incr group
}
puts [format "clock leaves: %d groups, %d branch and leaf buffers" $group [llength $leaf_cells]]

# Tree inverters
# Each call puts an inverter at the given place, moves the given loads from
# the port's net to its output and ties its input to the port's net, so the
# tree grows from the leaves up. Every path from the port passes the same
# number of inverters, so the sinks see the port's polarity. The new nets
# are marked as clock nets, so that the estimates price them on the clock
# layers; otherwise they are priced as met1 signal wires.
set tree_cells {}
set tree_nets {}
proc tree_inverter {loads x y name} {
  global block clock_net tree_cells tree_nets clock_inverter
  set master [[ord::get_db] findMaster $clock_inverter]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $clock_net
  [$inst findITerm Y] connect $net
  lappend tree_cells $inst
  lappend tree_nets $net
  return [$inst findITerm A]
}

# Taps and columns
# Each column has a north and a south driver beside the middle channel, each
# driving two taps.
array unset arm_inputs
for {set column 0} {$column < 3} {incr column} {
  set x [lindex $column_x $column]
  foreach half {south north} rows {{0 1} {2 3}} {
    set tap_inputs {}
    foreach row $rows {
      set tap [expr {4 * $column + $row}]
      if {![info exists tap_sinks($tap)]} {
        puts [format "clock tap %d: (%.0f, %.0f), no sinks, left out" $tap $x [lindex $tap_y $row]]
        continue
      }
      lappend tap_inputs [tree_inverter $tap_sinks($tap) $x [lindex $tap_y $row] clk_tap_${column}_${row}]
      puts [format "clock tap %d: (%.0f, %.0f), %d sinks" $tap $x [lindex $tap_y $row] [llength $tap_sinks($tap)]]
    }
    if {[llength $tap_inputs] > 0} {
      set y [expr {$half eq "south" ? $middle_y - 10.0 : $middle_y + 10.0}]
      lappend arm_inputs($column) [tree_inverter $tap_inputs $x $y clk_column_${column}_$half]
    }
  }
}

# Arms
# One inverter at the centre drives each arm, so the trunk sees three small
# inputs and each arm driver only its own wire.
set centre_inputs {}
for {set column 0} {$column < 3} {incr column} {
  if {[info exists arm_sinks($column)]} {
    lappend arm_inputs($column) {*}$arm_sinks($column)
  }
  lappend centre_inputs [tree_inverter $arm_inputs($column) [expr {$spine_x - 20.0 + 20.0 * $column}] \
    [expr {$middle_y - 30.0}] clk_arm_$column]
}

# Trunk
# One inverter at the clock pin drives the whole trunk to the centre. The
# trunk wire runs on met3 and met4, whose resistance is low enough that a
# strong driver beats repeaters, and the port's own driver sees only the
# inverter's input.
set pin_box [[$block findBTerm pix_clk] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
tree_inverter $centre_inputs [expr {$core_x1 + 4.0}] $pin_y clk_trunk
puts [format "clock tree: %d inverters from the pin to the taps" [llength $tree_cells]]

# Wide wires on the placed tree
# Double width halves the resistance of the long nets above the taps.
create_ndr -name clock_trunk -width {met1:met4 *2} -spacing {met1:met4 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the placed tree, then keep it
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $leaf_cells {
  [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}
set_dont_touch [concat [lmap inst $tree_cells {sta::db_to_sta_inst $inst}] $leaf_cells]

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

write_db $out_db
write_def $out_def
