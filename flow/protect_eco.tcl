# Channel protection ECO on the routed base
# The patch (scripts/eco_patch.py) lists the cells, registers and register inputs that
# the change needs. Cells go on spare cells of their kind near where their wires meet,
# and on new cells where no spare is near. Only the new and changed cells move, and only
# the nets whose pins changed are routed again.
source flow/settings.tcl
source flow/via_resistance.tcl
source flow/sram_pins.tcl
source flow/scan_links.tcl
set_thread_count $threads
set eco_hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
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

# Start state, for the counts
set cell_before [cell_places]
set pins_before [all_net_pins]

# Names as the netlist writes them
# The database escapes the brackets inside flat names, the netlist does not.
proc plain {name} {
  string map {\\ {}} $name
}
set net_named [dict create]
foreach net [$block getNets] {
  dict set net_named [plain [$net getName]] $net
}
set inst_named [dict create]
foreach inst [$block getInsts] {
  dict set inst_named [plain [$inst getName]] $inst
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Cells that drive nothing already
# The sweep after the patch leaves these alone, so it removes only what the patch left
# without loads.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK")} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set idle_at_start [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_at_start [$inst getName] 1
  }
}

hold_clock_and_sram_nets

# Incremental global route
# Started before the edits, so it follows every net that they change.
global_route -start_incremental

# Patch
source $::env(PATCH_FILE)
puts "eco: patch of [llength $patch_cells] cells, [llength $patch_registers] registers, [llength $patch_rewires] register inputs"

# Nets of the patch
# A base net is found by its name, a patch net is made once, and a new register's
# output is the net of its flop's Q pin.
set patch_nets [dict create]
set new_net_count 0
proc patch_net {reference {target {}}} {
  global block net_named patch_nets new_net_count patch_copies
  lassign $reference kind name
  switch $kind {
    base {
      if {![dict exists $net_named $name]} {
        error "eco: no base net $name"
      }
      set net [dict get $net_named $name]
      if {$target ne "" && [dict exists $patch_copies $name]} {
        set net [nearest_copy [concat [list $name] [dict get $patch_copies $name]] $target]
      }
      return $net
    }
    patch - register {
      set key "$kind:$name"
      if {![dict exists $patch_nets $key]} {
        set net [odb::dbNet_create $block eco_net_$new_net_count]
        incr new_net_count
        dict set patch_nets $key $net
      }
      return [dict get $patch_nets $key]
    }
  }
  error "eco: unknown reference $reference"
}

# Place of a net's driver, a cell or a port
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Nearest copy of a base net
# Buffer trees give a signal several nets, and a far load takes the one whose driver
# lies nearest, so the new wire is short and the original loads keep their timing.
proc nearest_copy {names target} {
  global net_named
  lassign $target x y
  set best ""
  set best_distance inf
  foreach name $names {
    if {![dict exists $net_named $name]} {
      continue
    }
    set net [dict get $net_named $name]
    set place [driver_place $net]
    if {$place eq ""} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no copy of [lindex $names 0] has a driver"
  }
  return $best
}

# Spare cells by kind
# A kind is the cell's name without its drive strength, so an inv_2 of the patch may take
# a spare inv_1; repair sizes it afterwards.
proc kind {master_name} {
  regsub {_[0-9]+$} $master_name {}
}
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]] || ![string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend free_spares [kind [[$inst getMaster] getName]] $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Release of a spare
# Its inputs leave the tie net, and it is no longer kept from repair.
proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      $iterm disconnect
    }
  }
}

# Registers
# Each new register takes a spare flop with the same reset or set beside the limiter,
# keeps the flop's clock pin on its leaf and takes the register's name.
set flop_kinds {dfrtp sdfrtp dfstp sdfstp dfxtp sdfxtp}
set new_flops {}
foreach register $patch_registers {
  lassign $register name master pins
  set wanted [dict get $flop_kinds [kind [regsub {^sky130_fd_sc_hd__} $master {}]]]
  set choice ""
  foreach inst [dict get $free_spares sky130_fd_sc_hd__$wanted] {
    if {[string match spare_$spare_register_group* [$inst getName]]} {
      set choice $inst
      break
    }
  }
  if {$choice eq ""} {
    error "eco: no spare $wanted left for $name"
  }
  dict set free_spares sky130_fd_sc_hd__$wanted [lsearch -all -inline -not -exact [dict get $free_spares sky130_fd_sc_hd__$wanted] $choice]
  take_spare $choice
  $choice rename [escaped $name]
  [$choice findITerm Q] connect [patch_net [list register $name/Q]]
  foreach {pin reference} $pins {
    [$choice findITerm $pin] connect [patch_net $reference [centre $choice]]
  }
  lappend new_flops $choice
  puts "eco: register $name on [[$choice getMaster] getName] at [centre $choice]"
}

# Places of the patch cells
# Each cell goes to the middle of the register inputs that it feeds, directly or through
# other patch cells, so the new logic sits beside what it drives and the long wires are
# the ones from its far inputs, which repair buffers.
set sinks [dict create]
foreach rewire $patch_rewires {
  lassign $rewire name pin reference
  if {[lindex $reference 0] eq "patch"} {
    dict lappend sinks [lindex $reference 1] [centre [dict get $inst_named $name]]
  }
}
foreach register $patch_registers {
  lassign $register name master pins
  set flop [lindex $new_flops [lsearch -exact [lmap register $patch_registers {lindex $register 0}] $name]]
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "patch"} {
      dict lappend sinks [lindex $reference 1] [centre $flop]
    }
  }
}
set readers [dict create]
foreach cell $patch_cells {
  lassign $cell name master inputs outputs
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] eq "patch"} {
      dict lappend readers [lindex $reference 1] $name
    }
  }
  foreach {pin net} $outputs {
    dict lappend output_nets $name $net
  }
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set place [dict create]
proc place_of {name} {
  global place sinks readers output_nets
  if {[dict exists $place $name]} {
    return [dict get $place $name]
  }
  dict set place $name {}
  set points {}
  foreach net [dict get $output_nets $name] {
    if {[dict exists $sinks $net]} {
      lappend points {*}[dict get $sinks $net]
    }
    if {[dict exists $readers $net]} {
      foreach reader [dict get $readers $net] {
        set point [place_of $reader]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "eco: patch cell $name feeds no register"
  }
  dict set place $name [mean $points]
  return [dict get $place $name]
}
foreach cell $patch_cells {
  place_of [lindex $cell 0]
}

# Cells
# The cells are taken in order from their inputs. Each goes to the middle of its patch
# inputs, already placed, and of the registers it feeds, and takes the nearest free
# spare of its kind within spare_reach there, else a new cell. So each cone stays
# together, and a chain of gates is not strung out over the whole spare group.
set reach [expr {$spare_reach * $dbu}]
set spares_used 0
set cells_new 0
set patch_insts {}
set on_spare [dict create]
set driver_cell [dict create]
foreach cell $patch_cells {
  lassign $cell name master inputs outputs
  foreach {pin net} $outputs {
    dict set driver_cell $net $name
  }
}
set fanin [dict create]
foreach cell $patch_cells {
  lassign $cell name master inputs outputs
  set others {}
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] eq "patch" && [dict exists $driver_cell [lindex $reference 1]]} {
      lappend others [dict get $driver_cell [lindex $reference 1]]
    }
  }
  dict set fanin $name [lsort -unique $others]
}
set ordered {}
set visited [dict create]
proc visit {name} {
  global visited fanin ordered
  if {[dict exists $visited $name]} {
    return
  }
  dict set visited $name 1
  foreach other [dict get $fanin $name] {
    visit $other
  }
  lappend ordered $name
}
foreach cell $patch_cells {
  visit [lindex $cell 0]
}
set cell_master [dict create]
foreach cell $patch_cells {
  dict set cell_master [lindex $cell 0] [lindex $cell 1]
}
set final_place [dict create]
set cell_inputs [dict create]
foreach cell $patch_cells {
  dict set cell_inputs [lindex $cell 0] [lindex $cell 2]
}
foreach name $ordered {
  set master [dict get $cell_master $name]
  set points [list [dict get $place $name]]
  foreach other [dict get $fanin $name] {
    lappend points [dict get $final_place $other]
  }
  lassign [mean $points] x y
  # A mux that puts a select in front of an existing path to several registers sits
  # at that path's driver, so the path gains the mux and no wire, and the mux drives
  # the old wire to the loads. In front of one register it sits at the register.
  set loads 0
  foreach net [dict get $output_nets $name] {
    if {[dict exists $sinks $net]} {
      incr loads [llength [dict get $sinks $net]]
    }
  }
  if {[kind $master] eq "sky130_fd_sc_hd__mux2" && $loads > 1 && [lindex [dict get [dict get $cell_inputs $name] A0] 0] eq "base"} {
    set path_place [driver_place [patch_net [dict get [dict get $cell_inputs $name] A0]]]
    if {$path_place ne ""} {
      lassign $path_place x y
    }
  }
  set best ""
  set best_distance $reach
  if {[dict exists $free_spares [kind $master]]} {
    foreach inst [dict get $free_spares [kind $master]] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    dict set free_spares [kind $master] [lsearch -all -inline -not -exact [dict get $free_spares [kind $master]] $best]
    take_spare $best
    dict set on_spare $name $best
    dict set final_place $name [centre $best]
    incr spares_used
  } else {
    dict set final_place $name [list $x $y]
  }
}
set place $final_place
foreach cell $patch_cells {
  lassign $cell name master inputs outputs
  lassign [dict get $place $name] x y
  if {[dict exists $on_spare $name]} {
    set inst [dict get $on_spare $name]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_cell_$cells_new]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr cells_new
  }
  foreach {pin reference} $inputs {
    [$inst findITerm $pin] connect [patch_net $reference [list $x $y]]
  }
  foreach {pin net} $outputs {
    [$inst findITerm $pin] connect [patch_net [list patch $net]]
  }
  lappend patch_insts $inst
}
puts "eco: $spares_used patch cells on spares, $cells_new new"

# Register inputs
set rewired 0
foreach rewire $patch_rewires {
  lassign $rewire name pin reference
  set inst [dict get $inst_named $name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference [centre $inst]]
  incr rewired
}
puts "eco: $rewired register inputs rewired"

# Dead logic
# Cells whose outputs no longer reach anything go, round by round, with their nets.
# Spare cells, ties, taps, fill, clock cells and the SRAM pin stages are never taken.
set removed_dead 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {__(conb|tap|fill|decap|diode)} [$master getName]] || [$master isSequential]} {
      continue
    }
    if {![dict exists $idle_at_start $name] && [drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed_dead
  }
}
puts "eco: $removed_dead cells no longer used removed"

# Scan chains
# Each new flop joins a pix_clk chain just ahead of that chain's flop nearest to it,
# two flops in each of the nearest chains, so the chains stay within one percent of
# each other's length.
set chains {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set links {}
  while {1} {
    set next [scan_successors $net 0 0]
    if {[llength $next] != 1} {
      error "eco: chain $k forks or breaks after [llength $links] flops at net [$net getName]: $next"
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      break
    }
    lappend links $object
    set net [[$object findITerm Q] getNet]
  }
  lappend chains $links
}
set group_x 0.0
set group_y 0.0
foreach flop $new_flops {
  lassign [centre $flop] x y
  set group_x [expr {$group_x + $x / [llength $new_flops]}]
  set group_y [expr {$group_y + $y / [llength $new_flops]}]
}
set nearest {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set best ""
  set best_distance inf
  foreach flop [lindex $chains $k] {
    lassign [centre $flop] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend nearest [list $k $best $best_distance]
}
set nearest [lsort -real -index 2 $nearest]
set per_chain [expr {int(ceil([llength $new_flops] / 4.0))}]
set index 0
foreach entry [lrange $nearest 0 3] {
  lassign $entry k successor distance
  set joining [lrange $new_flops $index [expr {$index + $per_chain - 1}]]
  incr index $per_chain
  if {[llength $joining] == 0} {
    continue
  }
  set scan_in [$successor findITerm SCD]
  set feed [$scan_in getNet]
  set enable [[$successor findITerm SCE] getNet]
  $scan_in disconnect
  foreach flop $joining {
    [$flop findITerm SCD] connect $feed
    [$flop findITerm SCE] connect $enable
    set feed [[$flop findITerm Q] getNet]
  }
  $scan_in connect $feed
  puts [format "eco: chain %d takes %s ahead of %s, %.0f um away" $k [lmap flop $joining {$flop getName}] \
    [$successor getName] [expr {$distance / $dbu}]]
}
global_connect

# First route
# The patch's wires are routed before repair, so repair sees them extracted.
remove_fillers
legalize_changes $cell_before $new_flops
route_changes $cell_before $pins_before $report_stem.first

# Repair on extracted wires
# Only the patch's cells may change. Every start cell, the clock tree, the SRAM pin
# wires and the unused spares stay as they are, so repair buffers the new long wires
# and sizes the new cells.
extract_corners $report_stem.first
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILES) $report_stem
set_propagated_clock [all_clocks]
report_timing_summary "after the patch, routed" 5
set patch_names [dict create]
foreach inst $patch_insts {
  dict set patch_names [$inst getName] 1
}
# The cells that drive the patch's inputs may be sized too, since the patch adds to
# their loads.
set driver_names [dict create]
foreach inst $patch_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
        dict set driver_names [[$driver getInst] getName] 1
      }
    }
  }
}
puts "eco: [dict size $driver_names] cells drive the patch's inputs"
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_before $name] && ![dict exists $patch_names $name] && ![dict exists $driver_names $name]} {
    lappend kept $inst
  }
}
set_dont_touch [lmap inst $kept {sta::db_to_sta_inst $inst}]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $patch_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $kept] start cells kept from repair"
set routed_before [all_net_pins]
set cell_routed [cell_places]
global_route -start_incremental
# The second route and sign-off's extraction add to the long new nets, so their slew
# and load keep a fifth of the limits in hand.
set locked [lock_held_cells]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp \
  -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again {*}$eco_hold_repair_options
unlock $locked
unset_dont_touch [lmap inst $kept {sta::db_to_sta_inst $inst}]

# Second route
legalize_changes $cell_routed $new_flops
route_changes $cell_routed $routed_before $report_stem.second

# Antennas, fill and the final checks
antenna_rounds $report_stem
finish_layout $out_db $report_stem 5

# Changes against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {__(fill|decap|tap)} [[$inst getMaster] getName]]} {
    continue
  }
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
puts "eco: $added cells added by name, $resized resized, $moved moved, against the start"
