# Placement: regions, pin drivers, global placement, scan chains, legalization
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/3_scan_swap.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/4_place.odb"}]
set out_def [file rootname $out_db].def

read_db $in_db
read_liberty $slow_lib
read_liberty $sram_lib
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro columns
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle_x [expr {($core_x1 + $core_x2) / 2}]
foreach column {west east} {
  set column_x1($column) $core_x2
  set column_x2($column) $core_x1
  set column_boxes($column) {}
}
foreach inst $macros {
  set box [$inst getBBox]
  set column [expr {[microns [$box xMin]] < $middle_x ? "west" : "east"}]
  set column_x1($column) [expr {min($column_x1($column), [microns [$box xMin]])}]
  set column_x2($column) [expr {max($column_x2($column), [microns [$box xMax]])}]
  lappend column_boxes($column) [list [microns [$box yMin]] [microns [$box yMax]]]
}

# Module of each cell
# Synthesis keeps module names only on registers, clock gates and wrapped
# cells. Every other cell takes the module of the register that its output
# reaches first, or else of the first named cell that drives it. The stage
# valid shift register follows each pixel through every unit, so it and its
# fan-in stay out of the fences and go where their loads are.
proc module_of_name {name} {
  if {[regexp {^((?:u_|g_)[^.]*)\.} $name -> module]} {
    return [string map {\\ {}} $module]
  }
  return ""
}
set frontier {}
foreach inst [$block getInsts] {
  set module [module_of_name [$inst getName]]
  foreach pattern $unfenced_registers {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set module unfenced
    }
  }
  if {$module ne ""} {
    set cell_module($inst) $module
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![info exists cell_module($source)]} {
          set cell_module($source) $cell_module($inst)
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}
set frontier [array names cell_module]
while {[llength $frontier] > 0} {
  set next {}
  foreach name $frontier {
    set inst $name
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && ![info exists cell_module($sink)] && ![[$sink getMaster] isBlock]} {
          set cell_module($sink) $cell_module($inst)
          lappend next $sink
        }
      }
    }
  }
  set frontier $next
}

# Read path of the configuration port
# The port reads a register or a table word through the read mux of the
# configuration registers. Its gates took the module of the fabric's read
# data register, so the fabric fence pulled in the captured words of all
# eight banks (256 wires through the lowest west crossings) and the outputs
# of every configuration register (packed along the fence's top edge). The
# table part goes to the spine, where the same words already meet the
# crossbar, and the register part to the configuration registers, so only
# the 32-bit result crosses to the fabric region.
proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![$inst isFixed]}]
}
set table_words [registers_matching $table_word_registers]
set table_reads [registers_matching $table_read_registers]
array set word_cone {}
set frontier $table_words
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && [is_logic $sink] && ![info exists word_cone($sink)]} {
          set word_cone($sink) 1
          lappend next $sink
        }
      }
    }
  }
  set frontier $next
}
array set read_cone {}
set frontier {}
foreach inst $table_reads {
  set data [$inst findITerm D]
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    lappend frontier $data
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach input $frontier {
    foreach driver [[$input getNet] getITerms] {
      set source [$driver getInst]
      if {![$driver isOutputSignal] || ![is_logic $source] || [info exists read_cone($source)]} {
        continue
      }
      set read_cone($source) 1
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next $iterm
        }
      }
    }
  }
  set frontier $next
}

# The rest of the read path either reads the configuration registers or
# decodes the port's address into selects. The selects stay with the address
# registers in the fabric region; placed with the configuration registers,
# they crossed the die twice on their way to the table read mux.
array set register_cone {}
set frontier [registers_matching $register_read_registers]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && [info exists read_cone($sink)] && ![info exists register_cone($sink)]} {
          set register_cone($sink) 1
          lappend next $sink
        }
      }
    }
  }
  set frontier $next
}
set table_read_cells 0
set register_read_cells 0
set decode_cells 0
foreach inst [array names read_cone] {
  if {[info exists word_cone($inst)]} {
    set cell_module($inst) table_read
    incr table_read_cells
  } elseif {[info exists register_cone($inst)]} {
    set cell_module($inst) $register_read_module
    incr register_read_cells
  } else {
    set cell_module($inst) $read_decode_module
    incr decode_cells
  }
}
# With read_registers_in_corner set, the read data registers join the table read corner too,
# so that a read mux that also holds a register's own value lies beside that register.
if {[info exists read_registers_in_corner] && $read_registers_in_corner} {
  foreach inst $table_reads {
    set cell_module($inst) table_read
  }
}
puts "read path: $table_read_cells cells between [llength $table_words] bank word registers\
  and [llength $table_reads] read data registers, $register_read_cells cells from the configuration\
  registers, $decode_cells cells of address decode"
if {$table_read_cells == 0} {
  error "no cell found between the bank words and the read data registers"
}

# Regions
# The fences follow the data flow: the input register, the locators and the
# configuration registers that they read at mid height beside the west
# column, level with the input pins and the weight generator, the AHB slave
# and the clock crossing at the south end of the west region, the weight
# generator, crossbar and tree in the spine, the limiter and output buffer
# east. The table banks and the address logic stay outside them, beside
# their macros.
proc make_region {name boxes modules} {
  upvar #0 cell_module cell_module
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [array names cell_module] {
    if {$cell_module($inst) in $modules && ![$inst isFixed]} {
      $group addInst $inst
      incr members
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  set area [expr {$area / $dbu / $dbu}]
  set share [expr {100.0 * $area / $box_area}]
  puts [format "region %s: %d cells, %.0f um2, %.1f %% of %.0f um2 in %s" \
    $name $members $area $share $box_area [lmap box $boxes {format "(%.1f %.1f %.1f %.1f)" {*}$box}]]
  if {$members == 0} {
    error "region $name holds no cell"
  }
}
set west_edge [expr {$column_x1(west) - $macro_halo - $fence_clearance}]
set fabric_top [expr {$core_y1 + $fabric_region_height}]
set locate_x1 [expr {$west_edge - $locate_region_width}]
set locate_y1 [expr {($core_y1 + $core_y2 - $locate_region_height) / 2}]
set locate_y2 [expr {$locate_y1 + $locate_region_height}]
make_region locate [list [list $locate_x1 $locate_y1 $west_edge $locate_y2]] $locate_modules
make_region fabric [list [list $core_x1 $core_y1 $west_edge $fabric_top]] $fabric_modules
set spine_x1 [expr {$column_x2(west) + $macro_halo + $fence_clearance}]
set spine_x2 [expr {$column_x1(east) - $macro_halo - $fence_clearance}]

# The table read mux gets the spine's southwest corner, level with the
# lowest bank, next to the crossing that its result takes to the fabric
# region. Left with the spine, it settled at mid height among the crossbar
# and the tree, whose wires already fill that part.
set table_read_x2 [expr {$spine_x1 + $table_read_region_width}]
set table_read_y2 [expr {[lindex [lsort -real -index 1 $column_boxes(west)] 0 1] + $macro_halo}]
make_region table_read [list [list $spine_x1 $core_y1 $table_read_x2 $table_read_y2]] {table_read}
make_region spine [list [list $spine_x1 $table_read_y2 $spine_x2 $core_y2] \
  [list $table_read_x2 $core_y1 $spine_x2 $table_read_y2]] $spine_modules
make_region east [list [list [expr {$column_x2(east) + $macro_halo + $fence_clearance}] $core_y1 \
  $core_x2 $core_y2]] $east_modules
set free_cells 0
foreach inst [$block getInsts] {
  if {![info exists cell_module($inst)] && ![$inst isFixed]} {
    incr free_cells
  }
}
puts "regions: $free_cells cells belong to no module"

# Channel density
# The channels and their mouths belong to the bank logic beside the macro
# pins, so other cells are kept thin there and the routes into the pins and
# through the channels stay open.
set channel_blockages {}
foreach column {west east} {
  set edges [list $core_y1]
  foreach span [lsort -real -index 0 $column_boxes($column)] {
    lassign $span y1 y2
    lappend edges [expr {$y1 - $macro_halo}] [expr {$y2 + $macro_halo}]
  }
  lappend edges $core_y2
  foreach {y1 y2} $edges {
    if {$y2 - $y1 > 1.0} {
      lappend channel_blockages [create_blockage -region [list $column_x1($column) $y1 $column_x2($column) $y2] \
        -max_density $channel_density]
      lappend channel_blockages [create_blockage -region [list [expr {$column_x1($column) - $mouth_depth}] $y1 \
        $column_x1($column) $y2] -max_density $channel_density]
      lappend channel_blockages [create_blockage -region [list $column_x2($column) $y1 \
        [expr {$column_x2($column) + $mouth_depth}] $y2] -max_density $channel_density]
    }
  }
}

# Pin drivers
# The macro's view states its 0.04 ns limit between 10 and 90 % of the swing and
# the cells' tables between 20 and 80 %, so in the cells' terms the limit is
# 0.030 ns. Into a pin and its short wire (7.5 fF) an inv_16 gives no less than
# 0.041 ns at ss, whatever its input, and a clkinv_16 gives 0.032 to 0.039 ns
# from an input edge up to 0.08 ns, so every pin inverter becomes a clkinv_16.
# Each goes to the free site whose output pin lies nearest its macro pin, then
# is fixed and kept from repair.
set driver_master [[ord::get_db] findMaster $sram_pin_driver]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {\.u_(addr0|addr1|wmask0)_drv_\d+$} [$inst getName]]} {
    $inst swapMaster $driver_master
    incr swapped
  }
}
puts "pin drivers: $swapped SRAM pin inverters on $sram_pin_driver"
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
}
proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}
set reach [expr {round($driver_reach * $dbu)}]
set farthest 0.0
set drivers {}
foreach inst [$block getInsts] {
  if {![regexp {\.u_(addr0|addr1|wmask0)_drv_\d+$} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set macro_pin ""
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "[$inst getName] drives no macro pin"
  }
  set pin_box [$macro_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set output_box [[$output getMTerm] getBBox]
  set offset_x [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
  set offset_y [expr {([$output_box yMin] + [$output_box yMax]) / 2}]
  set best ""
  set nearby [list]
  foreach box $occupied {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $pin_x - 2 * $reach - $width && $bx1 < $pin_x + 2 * $reach + $width &&
        $by2 > $pin_y - 2 * $reach - $height && $by1 < $pin_y + 2 * $reach + $height} {
      lappend nearby $box
    }
  }
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2 orient step
    if {$ry2 < $pin_y - $reach - $height || $ry1 > $pin_y + $reach + $height} {
      continue
    }
    set y_center [expr {$orient eq "MX" ? $ry1 + $height - $offset_y : $ry1 + $offset_y}]
    set first [expr {max($rx1, $pin_x - $reach - $width)}]
    set first [expr {$rx1 + (($first - $rx1 + $step - 1) / $step) * $step}]
    for {set x $first} {$x + $width <= $rx2 && $x <= $pin_x + $reach} {incr x $step} {
      set distance [expr {hypot($x + $offset_x - $pin_x, $y_center - $pin_y)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[overlaps $x $ry1 [expr {$x + $width}] [expr {$ry1 + $height}] $nearby]} {
        continue
      }
      set best [list $x $ry1 $orient]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free site within reach of [$macro_pin getInst] pin [[$macro_pin getMTerm] getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set farthest [expr {max($farthest, $best_distance / $dbu)}]
  lappend drivers [sta::db_to_sta_inst $inst]
}
set_dont_touch $drivers
puts [format "pin drivers: %d placed, farthest output %.2f um from its macro pin" [llength $drivers] $farthest]
if {$farthest > $driver_reach} {
  error "a pin driver lies beyond $driver_reach um"
}

# Spare clusters of a part whose settings give a spare grid
if {[info exists spare_grid_cells]} {
  source flow/spare_grid.tcl
}

# Global placement
# The scan enable gets its own tree once the chains are known, so placement
# repair is kept off it.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# Scan chains
source flow/scan_chains.tcl

# Spare cells
# They come after the stitching, so they stay out of the chains.
if {[llength $spare_units] > 0} {
  source flow/spares.tcl
}
if {[info exists spare_grid_cells]} {
  spare_grid_flops
}

# Legalization
# The fences and density limits serve global placement only, so they are
# removed first. Buffers of later steps belong to no region and would be
# pushed out of every fence, and check_placement counts the fixed taps under
# a density limit as faults.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Repair at placement
# Ports get buffers of their own, then nets over the slew, load, fanout and
# length limits are buffered, and setup is repaired on wire estimates from
# the placement. Clocks are still ideal, so hold is left to the clock tree
# stage.
estimate_parasitics -placement
buffer_ports
# With keep_port_buffers set, the nets from the data inputs to their buffers stay as they are,
# so that setup repair cannot take a buffer out and tie logic to the pin.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set_dont_touch [get_nets -of_objects [get_ports {pix_in_* pix_out_ready ahb_*} -filter "direction == input"]]
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -digits 3

write_db $out_db
write_def $out_def
