# Timing ECO on the routed layout: repair on extracted wires, then an incremental route
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/8_final.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/9_eco.odb"}]
set report_stem [file rootname $out_db]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $in_db
set block [ord::get_db_block]

source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/via_resistance.tcl
read_via_resistance $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

source flow/sram_pins.tcl
source flow/eco_steps.tcl

source flow/clock_pads.tcl

# Tree buffers
# Each entry of clock_trunk_repeaters names a tree net, the clock buffer that the ECO stage
# puts on it at the given place, and the tree cells whose inputs move behind the buffer. A
# buffer keeps the sinks' polarity; it and its net are kept from changes, as the tree's cells
# and nets are.
proc add_trunk_repeaters {repeaters master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach {trunk name x y loads} $repeaters {
    set trunk_net [$block findNet $trunk]
    if {$trunk_net eq "NULL"} {
      error "eco: no tree net $trunk"
    }
    set inst [odb::dbInst_create $block $master ${name}_cell]
    set units [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    # The tree's cells and nets are kept from changes; the hold is lifted for the moves alone.
    set net_kept [$trunk_net isDoNotTouch]
    $trunk_net setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $trunk_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach load $loads {
      set cell [$block findInst ${load}_cell]
      if {$cell eq "NULL"} {
        error "eco: no tree cell ${load}_cell"
      }
      set iterm [$cell findITerm A]
      if {[$iterm getNet] ne $trunk_net} {
        error "eco: ${load}_cell/A is not on $trunk"
      }
      set cell_kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $cell setDoNotTouch $cell_kept
    }
    $trunk_net setDoNotTouch $net_kept
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch 1
    puts [format "eco: repeater %s on %s at (%.1f, %.1f), %d loads behind it" $name $trunk $x $y \
      [llength $loads]]
  }
  global_connect
}

# Tree cells moved
# Each entry of clock_tree_moves names a tree cell and the place (um) that it moves to, along
# its routed wires.
proc move_tree_cells {moves} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach {name x y} $moves {
    set inst [$block findInst ${name}_cell]
    if {$inst eq "NULL"} {
      error "eco: no tree cell ${name}_cell"
    }
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    puts [format "eco: tree cell %s moved from (%.1f, %.1f) to (%.1f, %.1f)" $name \
      [expr {$old_x / double($units)}] [expr {$old_y / double($units)}] $x $y]
  }
}

# Tree changes
# The repeaters and moves are legalized and routed in a round of their own. The tree's delay
# pads were set on placement estimates against the tree as built, so a change that makes
# some sinks earlier leaves others late behind pads that they no longer need. The pads are
# therefore judged again on the routed wires, with the slow corner's extraction: the pad
# nearest the pin on a padded path leaves the tree where every sink behind it stays within
# clock_pad_window of the latest sink without it, the tree stage's own aim, and the changed
# nets are routed again, until no pad can go. All of this comes before the extraction that the repair reads, so the repair
# sees the new clock arrivals.
set tree_changes [concat [lmap {trunk name x y loads} $clock_trunk_repeaters {set name}] \
  [lmap {name x y} $clock_tree_moves {set name}]]
if {[llength $tree_changes] > 0} {
  set held_nets [dict create]
  held_metal_rows
  remove_fillers
  set cell_before [cell_places]
  set pins_before [all_net_pins]
  global_route -start_incremental
  add_trunk_repeaters $clock_trunk_repeaters $clock_buffer
  move_tree_cells $clock_tree_moves
  # The moved cells are legalized as the new ones are, so they are left out of the cells that
  # the legalization holds in place.
  set held_in_place $cell_before
  foreach {name x y} $clock_tree_moves {
    dict unset held_in_place ${name}_cell
  }
  legalize_changes $held_in_place
  foreach name $tree_changes {
    set inst [$block findInst ${name}_cell]
    lassign [$inst getLocation] placed_x placed_y
    puts [format "eco: tree cell %s placed at (%.1f, %.1f)" $name [expr {$placed_x / 1000.0}] \
      [expr {$placed_y / 1000.0}]]
    $inst setPlacementStatus FIRM
  }
  route_changes $cell_before $pins_before $report_stem.tree

  set clock_net [[$block findBTerm pix_clk] getNet]
  set removed 0
  for {set round 0} {1} {incr round} {
    extract_corners $report_stem.balance
    set ::clock_tree_built 1
    read_stage_sdc $::env(SDC_FILE) $report_stem.balance
    set_propagated_clock [all_clocks]
    set sinks [pixel_clock_sinks]
    lassign [unneeded_pads $sinks $clock_net $clock_pad_window] earliest latest pads
    puts [format "eco: clock balance round %d, sinks %.3f to %.3f ns at ss, %d pads not needed" \
      $round $earliest $latest [llength $pads]]
    if {[llength $pads] == 0} {
      break
    }
    if {$round >= $clock_pad_rounds} {
      error "eco: the latest sink of pix_clk is still behind pads after $round rounds"
    }
    set cell_before [cell_places]
    set pins_before [all_net_pins]
    global_route -start_incremental
    foreach pad $pads {
      puts "eco: pad [$pad getName] leaves the tree"
      remove_pad $pad
      incr removed
    }
    route_changes $cell_before $pins_before $report_stem.balance
  }
  puts "eco: clock balance, $removed pads removed"
}

extract_corners $report_stem.before

# Constraints on extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the wires, they
# picked a register 0.12 ns late at ss, so they are read here, after the
# extraction, as sign-off reads them.
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
set_propagated_clock [all_clocks]
report_timing_summary "before repair"

# Kept from repair
# The clock tree, the spare cells and the SRAM pin wires stay as routed. No net
# is held while the router runs.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [sta::db_net_to_sta $net]
  }
}
puts "eco: [llength $clock_nets] clock nets kept from repair"
set_dont_touch $clock_nets
set_dont_touch [get_cells spare_*]
keep_sram_pin_wires
set held_nets [dict create]
held_metal_rows

# Fill
remove_fillers

# Cells and connections before repair
set cell_before [cell_places]
set pins_before [all_net_pins]

# Repair
# With the constraints read after the extraction, this session's timer reads
# sign-off's own parasitics within 5 ps. The router's extraction still gives
# long nets 7 to 17 % less capacitance than sign-off's, which left up to
# 0.27 ns of setup and 0.046 ns of hold at ff between the two on the base
# (Flow against sign-off timing), so the margins in the settings cover that.
# No buffer is removed, so that no routed net loses its driver.
global_route -start_incremental
set locked [lock_held_cells]
# A part may keep slew in hand here (eco_slew_margin, in percent), since the router's
# extraction gives long nets less capacitance than sign-off's.
if {[info exists eco_slew_margin]} {
  repair_design -slew_margin $eco_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp \
  -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
unlock $locked
legalize_changes $cell_before

# Changed cells
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cell_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $cell_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

# Incremental route, antennas and the final checks
route_changes $cell_before $pins_before $report_stem
antenna_rounds $report_stem
finish_layout $out_db $report_stem
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
