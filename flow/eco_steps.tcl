# Steps shared by the timing ECO and the channel protection ECO on a routed layout
source flow/held_wires.tcl

# Extraction by corner
# Sign-off extracts with the kit's rules derived from its calibre decks, the
# maximum set at the slow corner and the minimum set at the fast one, so each
# corner takes its own set here too.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [list slow $rules_dir/rules.openrcx.sky130A.max.calibre fast $rules_dir/rules.openrcx.sky130A.min.calibre]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

proc extract_corners {stem} {
  foreach {corner rules} $::corner_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $stem.$corner.spef
  }
  foreach {corner rules} $::corner_rules {
    read_spef -corner $corner $stem.$corner.spef
  }
}

proc report_timing_summary {title {setup_paths 3}} {
  puts "eco: timing $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count $setup_paths -format end -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 3
  }
}

# Cells and pins
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

proc all_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# Pins of a held net by instance, since an ECO may rename the flops on a clock leaf
proc pin_ids {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getId] / [[$iterm getMTerm] getName]
  }]
}

# Held nets
# The clock nets of both clocks and the SRAM pin wires keep their wires through
# the ECO. They are kept from repair, never routed again, and held while the
# router runs.
proc hold_clock_and_sram_nets {} {
  global held_nets
  set block [ord::get_db_block]
  keep_sram_pin_wires
  set held_nets [dict create]
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set held_nets [$net getName] [pin_ids $net]
      lappend clock_nets [sta::db_net_to_sta $net]
    } elseif {[string match sram_pin_input_* [$net getName]]} {
      dict set held_nets [$net getName] [pin_ids $net]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} {
        dict set held_nets [$net getName] [pin_ids $net]
      }
    }
  }
  set_dont_touch $clock_nets
  puts "eco: [dict size $held_nets] nets held, [llength $clock_nets] of them clock nets"
  held_metal_rows
}

# Cells on held nets
# Repair makes room for the cells it sizes up by moving their neighbours, and a
# moved sink would leave its held wire open, so these cells are locked while
# repair runs.
proc lock_held_cells {} {
  set block [ord::get_db_block]
  set locked {}
  foreach name [dict keys $::held_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Held metal low enough to shut in a cell's pins
# A cell that moves under held li1 or met1 metal would find no way into its pins,
# since the router moves no held wire, so such cells are placed again beside it.
proc held_metal_rows {} {
  global held_boxes row_height
  set block [ord::get_db_block]
  set held_boxes [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name [dict keys $::held_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {li1 met1}} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bin [expr {[lindex $box 1] / $row_height}]} {$bin <= [lindex $box 3] / $row_height} {incr bin} {
        dict lappend held_boxes $bin $box
      }
    }
  }
  puts "eco: [dict size $held_boxes] rows under held li1 and met1 wires"
}

proc cells_on_held_wires {cell_before} {
  global held_boxes row_height
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cell_before $name] && [lrange [dict get $cell_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    set cell [$inst getBBox]
    lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] x1 y1 x2 y2
    for {set bin [expr {$y1 / $row_height}]} {$bin <= $y2 / $row_height} {incr bin} {
      if {![dict exists $held_boxes $bin]} {
        continue
      }
      foreach box [dict get $held_boxes $bin] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
          lappend found $inst $box
        }
      }
    }
  }
  return $found
}

# Legalization of new, moved and resized cells
# Every other start cell but the tie cells is locked, so only the cells that the
# ECO added, took or resized move. Tie cells stay free, because the legalizer
# keeps the padding beside a tie only while it can move it.
proc legalize_changes {cell_before {also_locked {}}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst $also_locked {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_before $name]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $::tie_cell} {
      continue
    }
    if {[lindex [dict get $cell_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  set blockages {}
  for {set round 0} {$round < 5} {incr round} {
    set blocked [cells_on_held_wires $cell_before]
    if {[llength $blocked] == 0} {
      break
    }
    puts "eco: [expr {[llength $blocked] / 2}] cells sit on held wires, placed again"
    foreach {inst box} $blocked {
      lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    detailed_placement
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set blocked [cells_on_held_wires $cell_before]
  if {[llength $blocked] > 0} {
    error "eco: cells still sit on held wires: [lsort -unique [lmap {inst box} $blocked {$inst getName}]]"
  }
  unlock $locked
  check_placement -verbose
}

# Routing of the nets that changed
# A net is routed again when its pins changed or one of its cells moved or was
# resized. A held net keeps its wire, and a held net whose pins changed stops
# the stage.
proc route_changes {cell_before pins_before stem} {
  set block [ord::get_db_block]
  set changed_nets [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed_nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_before $name]} {
      continue
    }
    lassign [dict get $cell_before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed_nets [$net getName] $net
        }
      }
    }
  }
  foreach name [dict keys $changed_nets] {
    if {![dict exists $::held_nets $name]} {
      continue
    }
    if {[pin_ids [dict get $changed_nets $name]] ne [dict get $::held_nets $name]} {
      error "eco: held net $name changed its pins"
    }
    dict unset changed_nets $name
  }
  set rerouted 0
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $changed_nets] nets to route, $rerouted wires removed"
  set keepouts [hold_wires [dict keys $::held_nets]]
  global_route -end_incremental
  detailed_route -output_drc $stem.route_drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  release_wires [dict keys $::held_nets] $keepouts
}

# Antennas
# Rerouted long nets can break the rule again, so repair and routing repeat.
proc antenna_rounds {stem} {
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set locked [lock_held_cells]
    repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
    unlock $locked
    set keepouts [hold_wires [dict keys $::held_nets]]
    detailed_route -output_drc $stem.route_drc.rpt -bottom_routing_layer $::bottom_layer \
      -top_routing_layer $::top_layer -verbose 1
    release_wires [dict keys $::held_nets] $keepouts
  }
}

# Fill, routing checks and timing on extracted wires
# The slow corner's file is the stage's SPEF, which the clock report reads.
proc finish_layout {out_db stem {setup_paths 3}} {
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  write_db $out_db
  write_def [file rootname $out_db].def
  drt::check_drc -output_file $stem.drc.rpt
  check_antennas -report_file $stem.antenna.rpt
  report_wire_length -summary -detailed_route
  extract_corners $stem
  file copy -force $stem.slow.spef $stem.spef
  report_timing_summary "after repair" $setup_paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
