# Clock tree: placed trunk and H-tree for pix_clk, leaves by the tree builder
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
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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

# Clock sinks
# Every pix_clk pin on the port's net is a sink of the H-tree: clock gates,
# flops outside them and the macro clock pins. Nets behind the gates get
# their own leaves from the tree builder.
set clock_net [[$block findBTerm pix_clk] getNet]
set gated_nets {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach port {pix_clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
}

# Taps
# Each sink joins the nearest of twelve taps, four in each of the west
# region, the spine and the east region.
set taps {}
foreach x $column_x {
  foreach y $tap_y {
    lappend taps [list $x $y]
  }
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best 0
  set best_distance ""
  for {set tap 0} {$tap < [llength $taps]} {incr tap} {
    lassign [lindex $taps $tap] tap_x tap_y_value
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y_value)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lappend tap_sinks($best) [sta::db_to_sta_pin $iterm]
}

# Tree buffers
# Buffers are inserted from the leaves up: each call moves the given loads
# behind a new buffer at the given place, which then sits on the port's net.
proc tree_buffer {loads x y name} {
  upvar #0 clock_buffer clock_buffer tree_cells tree_cells
  set inst [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend tree_cells $inst
  return [get_pins -of_objects $inst -filter "direction == input"]
}
set tree_cells {}
set tap_nets {}
set column_inputs {}
for {set column 0} {$column < 3} {incr column} {
  set x [lindex $column_x $column]
  set tap_inputs {}
  for {set row 0} {$row < 4} {incr row} {
    set tap [expr {4 * $column + $row}]
    if {![info exists tap_sinks($tap)]} {
      puts [format "clock tap %d: (%.0f, %.0f), no sinks, left out" $tap $x [lindex $tap_y $row]]
      continue
    }
    set input [tree_buffer $tap_sinks($tap) $x [lindex $tap_y $row] clk_tap_${column}_${row}]
    lappend tap_inputs $input
    lappend tap_nets [get_nets -of_objects [get_pins -of_objects [lindex $tree_cells end] -filter "direction == output"]]
    puts [format "clock tap %d: (%.0f, %.0f), %d sinks" $tap $x [lindex $tap_y $row] [llength $tap_sinks($tap)]]
  }
  lappend column_inputs [tree_buffer $tap_inputs $x $middle_y clk_column_${column}]
}

# H-tree arms
# The three arms get the same number of buffers, so that the spine's short
# arm waits about as long as the west and east ones, whose buffers are spread
# along the wire.
set arm_length [expr {max($spine_x - [lindex $column_x 0], [lindex $column_x 2] - $spine_x)}]
set arm_buffers [expr {int(ceil($arm_length / $arm_step)) - 1}]
set arm_inputs {}
for {set column 0} {$column < 3} {incr column} {
  set input [lindex $column_inputs $column]
  set end_x [lindex $column_x $column]
  for {set step 1} {$step <= $arm_buffers} {incr step} {
    set x [expr {$end_x + ($spine_x - $end_x) * $step / double($arm_buffers + 1)}]
    set y [expr {$column == 1 ? $middle_y + $step * 20.0 : $middle_y}]
    set input [tree_buffer [list $input] $x $y clk_arm_${column}_$step]
  }
  lappend arm_inputs $input
}
set input [tree_buffer $arm_inputs $spine_x [expr {$middle_y - 20.0}] clk_center]

# Trunk
# From the centre of the spine the trunk runs south down the spine, then west
# along the south edge to the clock pin at the southwest corner.
set pin_box [[$block findBTerm pix_clk] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set south_y [expr {$core_y1 + 20.0}]
set corners [list [list $spine_x [expr {$middle_y - 20.0}]] [list $spine_x $south_y] \
  [list [expr {$core_x1 + 20.0}] $south_y]]
set path_length 0.0
foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
  set path_length [expr {$path_length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set trunk_buffers [expr {int(ceil(($path_length + abs($pin_y - $south_y)) / $trunk_step))}]
for {set step 1} {$step <= $trunk_buffers} {incr step} {
  set along [expr {$path_length * $step / double($trunk_buffers)}]
  set first [lindex $corners 0]
  set second [lindex $corners 1]
  set leg [expr {abs([lindex $first 1] - [lindex $second 1])}]
  if {$along <= $leg} {
    set x $spine_x
    set y [expr {[lindex $first 1] - $along}]
  } else {
    set x [expr {$spine_x - ($along - $leg)}]
    set y $south_y
  }
  set input [tree_buffer [list $input] $x $y clk_trunk_$step]
}
puts [format "clock trunk: %d buffers over %.0f um, arms of %d buffers, %d taps" \
  $trunk_buffers $path_length $arm_buffers [llength $taps]]

# Legalize the placed tree, then keep it
detailed_placement
foreach cell $tree_cells {
  [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
set_dont_touch $tree_cells

# Leaves
# The tree builder works only on the tap nets and the gated nets, so the
# trunk and H-tree above stay as placed.
set leaf_nets [concat $tap_nets [lmap net $gated_nets {sta::db_net_to_sta $net}]]
lappend leaf_nets [get_nets -of_objects [get_ports hclk]]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $clock_buffer -buf_list $leaf_buffers \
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
