# Metal-only revision on the channel protection revision's routed database
# The patch puts the change on spare cells of the config group. No cell is added, removed,
# resized or moved, and only the nets whose pins the patch changes are routed again, on
# met1 to met4, while every other net is held.
source flow/settings.tcl
source flow/via_resistance.tcl
source flow/sram_pins.tcl
source flow/scan_links.tcl
set_thread_count $threads
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set report_stem [file rootname $out_db]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $rc_file
read_via_resistance $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/eco_steps.tcl

# Start state
set cell_before [cell_places]
set pins_before [all_net_pins]
set ids_before [dict create]
set inst_nets_before [dict create]
foreach inst [$block getInsts] {
  dict set ids_before [$inst getId] [$inst getName]
  dict set inst_nets_before [$inst getId] [lsort [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

hold_clock_and_sram_nets
global_route -start_incremental

# Patch
source $::env(PATCH_FILE)

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

# A net named metal_* is made on first use, any other must exist.
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match metal_* $name]} {
    error "metal: no net $name"
  }
  return [odb::dbNet_create $block $name]
}

# Spare check
# A spare is free while every input but the clock sits on its group's tie net and its
# output drives nothing.
proc take_free_spare {name kind} {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![regexp "^sky130_fd_sc_hd__${kind}_\[0-9\]+\$" $master]} {
    error "metal: $name is a $master, not a $kind"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      if {$net eq "NULL" || ![string match spare_config_tie_*_lo [$net getName]]} {
        error "metal: $name is in use, [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      $iterm disconnect
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal: $name is in use, its output drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  return $inst
}

proc connect_pins {inst pins} {
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [find_net $net_name]
  }
}

# Register
lassign $metal_register spare register pins
set register_inst [take_free_spare $spare sdfrtp]
connect_pins $register_inst $pins
$register_inst rename [escaped $register]
set box [$register_inst getBBox]
puts [format "metal: register %s on %s at (%.1f, %.1f)" $register $spare [expr {[$box xMin] / double($dbu)}] \
  [expr {[$box yMin] / double($dbu)}]]

# Gates
set used_spares [list $spare]
foreach gate $metal_gates {
  lassign $gate spare kind pins
  set inst [take_free_spare $spare $kind]
  connect_pins $inst $pins
  lappend used_spares $spare
}
puts "metal: [llength $metal_gates] gates on spares [lrange $used_spares 1 end]"

# Tie outputs
# A tie's unused output may drive a constant that the change needs.
foreach tie $metal_ties {
  lassign $tie name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal: $name/$pin already drives [[$iterm getNet] getName]"
  }
  $iterm connect [find_net $net_name]
}

# Pins moved
# Each entry names the net that the pin is on in the revision's netlist, so that a patch read
# against another netlist stops rather than moves the wrong pin.
foreach rewire $metal_rewires {
  lassign $rewire name pin old_name net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "metal: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
  puts "metal: $name/$pin from [$old getName] to $net_name"
}

# Scan link
# The register takes the place after the named flop: it reads that flop's output and
# feeds the flop that read it.
set before [find_inst $metal_scan_after]
set link [[$before findITerm Q] getNet]
set next [scan_successors $link 0 0]
if {[llength $next] != 1 || [lindex $next 0 0] ne "flop" || [lindex $next 0 2] != 0} {
  error "metal: the chain after $metal_scan_after is not one plain link: $next"
}
set after [lindex $next 0 1]
set scan_in [$after findITerm SCD]
if {[$scan_in getNet] ne $link} {
  error "metal: [$after getName] reads $metal_scan_after through buffers"
}
$scan_in disconnect
[$register_inst findITerm SCD] connect $link
[$register_inst findITerm SCE] connect [[$after findITerm SCE] getNet]
$scan_in connect [[$register_inst findITerm Q] getNet]
puts "metal: scan link $metal_scan_after -> $register -> [$after getName]"

# Chains
set chain_lengths {}
set chain_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    lappend chain_inputs [$bterm getName]
  }
}
foreach name [lsort -dictionary $chain_inputs] {
  set net [[$block findBTerm $name] getNet]
  set length 0
  while {1} {
    set next [scan_successors $net 0 0]
    if {[llength $next] != 1} {
      error "metal: chain $name forks or breaks after $length flops: $next"
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      break
    }
    incr length
    set net [[$object findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "metal: chain lengths $chain_lengths"

# Nets to route
# A net is routed again only when its pins changed. A held net must keep its pins.
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach name [dict keys $changed] {
  if {![dict exists $held_nets $name]} {
    continue
  }
  if {[pin_ids [dict get $changed $name]] ne [dict get $held_nets $name]} {
    error "metal: held net $name changed its pins"
  }
  dict unset changed $name
}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set reason "new net"
  if {[dict exists $pins_before $name]} {
    set before_pins [dict get $pins_before $name]
    set after_pins [net_pins $net]
    set reason "pins [llength $before_pins] to [llength $after_pins]"
  }
  puts "metal: net to route: $name ($reason)"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [dict size $changed] nets to route"

# Held wires
# Every other signal net is special while the router runs, so it keeps its wires, but
# for the nets that pass within metal_free_margin of a changed cell: the router may move
# those to reach the changed pins. The clock and SRAM pin wires are held everywhere. They
# get no keep-out beside them here, as the channel protection ECO gives them: with the
# other nets held, a keep-out only marks the held wires inside it as faults, which the
# router then tries to mend by moving the free nets.
set metal_free_margin 2.0
set changed_cells [dict create]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [$inst getName]
    if {![dict exists $ids_before [$inst getId]] || [dict get $ids_before [$inst getId]] ne $key ||
        [lsort [lmap it [$inst getITerms] {expr {[$it getNet] eq "NULL" ? "" : [[$it getNet] getName]}}]] ne
        [dict get $inst_nets_before [$inst getId]]} {
      dict set changed_cells $key $inst
    }
  }
}
set free_boxes {}
set margin [expr {round($metal_free_margin * $dbu)}]
dict for {name inst} $changed_cells {
  set box [$inst getBBox]
  lappend free_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
puts "metal: [dict size $changed_cells] cells changed their pins"

proc wire_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

proc near_boxes {boxes targets} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach target $targets {
      lassign $target tx1 ty1 tx2 ty2
      if {$x1 <= $tx2 && $x2 >= $tx1 && $y1 <= $ty2 && $y2 >= $ty1} {
        return 1
      }
    }
  }
  return 0
}

proc hold_unchanged {changed free_boxes} {
  global neighbour_wires
  set held {}
  set neighbour_wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]] || [$net isSpecial]} {
      continue
    }
    if {[dict exists $::held_nets [$net getName]]} {
      continue
    }
    set boxes [wire_boxes $net]
    if {[near_boxes $boxes $free_boxes]} {
      dict set neighbour_wires [$net getName] [lsort $boxes]
      continue
    }
    $net setSpecial
    lappend held $net
  }
  return $held
}

proc release_unchanged {held} {
  foreach net $held {
    $net clearSpecial
  }
}

foreach name [dict keys $held_nets] {
  [$block findNet $name] setSpecial
}
set held [hold_unchanged $changed $free_boxes]
puts "metal: [llength $held] more nets held while the router runs, [dict size $neighbour_wires] left free beside the changed cells"
global_route -end_incremental

# Antennas by layer changes
# No diode can be added, so the router's antenna repair only moves the new long runs to
# a higher layer near the gate.
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin -jumper_only
detailed_route -output_drc $report_stem.route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
release_unchanged $held
foreach name [dict keys $held_nets] {
  [$block findNet $name] clearSpecial
}

# Nets beyond the change that the router moved
set moved_neighbours {}
dict for {name boxes} $neighbour_wires {
  if {[lsort [wire_boxes [$block findNet $name]]] ne $boxes} {
    lappend moved_neighbours $name
  }
}
puts "metal: nets rerouted: [dict size $changed] of the change and [llength $moved_neighbours] beside it, moved by the router for spacing: $moved_neighbours"

# Cells against the start
set added 0
set removed 0
set resized 0
set moved 0
set after_ids [dict create]
foreach inst [$block getInsts] {
  dict set after_ids [$inst getId] 1
  set id [$inst getId]
  if {![dict exists $ids_before $id]} {
    incr added
    continue
  }
  lassign [dict get $cell_before [dict get $ids_before $id]] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $ids_before] - [dict size $after_ids]}]
puts "metal: $added cells added, $removed removed, $resized resized, $moved moved, against the start"
if {$added + $removed + $resized + $moved > 0} {
  error "metal: the change moved cells"
}

# Database, checks and timing
write_db $out_db
write_def [file rootname $out_db].def
drt::check_drc -output_file $report_stem.drc.rpt
check_antennas -report_file $report_stem.antenna.rpt
report_wire_length -summary -detailed_route
extract_corners $report_stem
file copy -force $report_stem.slow.spef $report_stem.spef
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILES) $report_stem
set_propagated_clock [all_clocks]
report_timing_summary "after the change" 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
