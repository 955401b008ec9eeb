# Routing: global route, repair on its wires, antennas, detailed route
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/6_post_cts.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/7_route.odb"}]
set report_stem [file rootname $out_db]
set congestion_report $report_stem.congestion.rpt

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $in_db

# SRAM view with antenna values
# The kit's SRAM LEF gives its inputs no gate area, so the antenna check
# skips every net into a macro. The macros take the master of the run-time
# copy, which gives each input 0.06 um2.
read_lef -library $::env(SRAM_LEF_LAYOUT)
set block [ord::get_db_block]
set sram_copy [[[ord::get_db] findLib [file rootname [file tail $::env(SRAM_LEF_LAYOUT)]]] findMaster $sram_master]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getMaster] ne $sram_copy} {
    $inst swapMaster $sram_copy
    incr swapped
  }
}
puts "routing: $swapped macros on the SRAM view with antenna values"
if {$swapped == 0} {
  error "no macro took the master of $::env(SRAM_LEF_LAYOUT)"
}

set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
set_propagated_clock [all_clocks]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie cell spacing
# A conb_1 that abuts some cells breaks npc.2, so it keeps a site free on
# both sides in every legalization from here on.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Layer capacity
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow
# The router accepts a route whose gcells exceed the adjusted capacity while
# their tracks are not all taken, so its congestion report is read here and
# any entry stops the stage before detailed routing.
proc check_overflow {report} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match value} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr edges
      incr tracks $value
    }
    close $channel
  }
  puts "routing: overflow of $tracks tracks on $edges gcell edges"
  if {$edges > 0} {
    error "global route overflows on $edges gcell edges, see $report"
  }
}

# Global route
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
check_overflow $congestion_report

# Timing at global route
estimate_parasitics -global_routing
puts "timing at global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# SRAM address and mask wires
source flow/sram_pins.tcl
keep_sram_pin_wires

# Repair on global routes
# The tree stage repaired on placement estimates. The routes around the
# macro columns are longer, which shows slew and load misses and setup
# misses on the paths between the west region and the spine.
# Setup repair keeps to the failing paths. Left free, it resized some
# 2,000 cells on paths that met, and the larger cells and their buffers
# overflowed the mouths of the lowest west channel and the crossing below it.
repair_design
repair_timing -setup -setup_margin $post_tree_setup_margin -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin $post_tree_hold_margin
detailed_placement
check_placement -verbose
# All nets are routed again after the repair. An incremental update of the
# same netlist left 35 tracks of overflow at the mouths of the lowest west
# channel, a full route 3.
file delete $congestion_report
global_route -congestion_report_file $congestion_report
check_overflow $congestion_report

estimate_parasitics -global_routing
puts "timing after repair on global routes"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route

# Antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Antennas after detailed route
# The diodes were placed on global routes. Where the drawn wires still break
# a ratio, a second repair and an incremental route follow.
if {[check_antennas] > 0} {
  repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
  detailed_route -output_drc $report_stem.drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  check_antennas
}
report_wire_length -summary -detailed_route

write_db $out_db
