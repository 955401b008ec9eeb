# Timing ECO on the routed layout: repair on extracted wires, then an incremental route
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/8_final.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/9_eco.odb"}]
set out_def [file rootname $out_db].def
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

# Extraction by corner
# Sign-off extracts with the kit's rules derived from its calibre decks, the
# maximum set at the slow corner and the minimum set at the fast one, so each
# corner takes its own set here too.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [list slow $rules_dir/rules.openrcx.sky130A.max.calibre fast $rules_dir/rules.openrcx.sky130A.min.calibre]

proc extract_corners {corner_rules stem} {
  foreach {corner rules} $corner_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $stem.$corner.spef
  }
  foreach {corner rules} $corner_rules {
    read_spef -corner $corner $stem.$corner.spef
  }
}

proc report_timing_summary {title} {
  puts "eco: timing $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 3
  }
}

extract_corners $corner_rules $report_stem.before

# Constraints on extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the wires, they
# picked a register 0.12 ns late at ss, so they are read here, after the
# extraction, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_timing_summary "before repair"

# Kept from repair
# The clock tree, the spare cells and the SRAM pin wires stay as routed.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [sta::db_net_to_sta $net]
  }
}
puts "eco: [llength $clock_nets] clock nets kept from repair"
set_dont_touch $clock_nets
set_dont_touch [get_cells spare_*]
source flow/sram_pins.tcl
keep_sram_pin_wires

# Fill
remove_fillers

# Cells and connections before repair
set cell_before [dict create]
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# With the constraints read after the extraction, this session's timer reads
# sign-off's own parasitics within 5 ps. The router's extraction still gives
# long nets 7 to 17 % less capacitance than sign-off's, which left up to
# 0.27 ns of setup and 0.046 ns of hold at ff between the two on the base
# (Flow against sign-off timing), so the margins in the settings cover that.
# No buffer is removed, so that no routed net loses its driver.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_last_gasp \
  -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again

# Legalization of new and resized cells
# Every other placed cell is locked, so only the cells that repair added or
# resized move. Tie cells stay free, because the legalizer keeps the padding
# beside a tie only while it can move it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_before $name]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $tie_cell} {
    continue
  }
  if {[lindex [dict get $cell_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells and nets
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_before $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $cell_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed_insts $inst
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    lappend changed_insts $inst
  }
}
set removed [expr {[dict size $cell_before] - ([llength [$block getInsts]] - $added)}]
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"

set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed_nets] nets changed, $rerouted wires removed for rerouting"

# Incremental route
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_stem.route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Antennas
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  detailed_route -output_drc $report_stem.route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_db
write_def $out_def

# Routing checks
drt::check_drc -output_file $report_stem.drc.rpt
check_antennas -report_file $report_stem.antenna.rpt
report_wire_length -summary -detailed_route

# Timing on extracted wires
# The slow corner's file is the stage's SPEF, which the clock report reads.
extract_corners $corner_rules $report_stem
file copy -force $report_stem.slow.spef $report_stem.spef
report_timing_summary "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
