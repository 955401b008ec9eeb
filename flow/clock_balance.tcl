# Clock balance on global routes: the last round of the pix_clk tree's delay pads
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_clock_tree.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/5_clock_balance.odb"}]
set out_def [file rootname $out_db].def

read_db $in_db
read_liberty $slow_lib
read_liberty $sram_lib
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clock_net [[$block findBTerm pix_clk] getNet]

source flow/clock_pads.tcl

# Sinks of the pixel clock
set sinks [pixel_clock_sinks]
puts "clock balance: [llength $sinks] sinks of pix_clk"

# Rounds
# The pads were set on placement estimates, which read the long spine and trunk wires early.
# Each round routes every net, and while the latest sink is behind pads, one pad leaves the
# path of every sink that is within clock_balance_window of the latest, so that the sink
# that ends up latest carries none.
set removed 0
for {set round 0} {1} {incr round} {
  global_route
  estimate_parasitics -global_routing
  lassign [late_pads $sinks $clock_net $clock_balance_window] earliest latest latest_padded late_pads
  puts [format "clock balance: round %d, sinks %.3f to %.3f ns, %d pads on the late paths" \
    $round $earliest $latest [llength $late_pads]]
  if {!$latest_padded} {
    break
  }
  if {$round >= $clock_pad_rounds} {
    error "clock balance: the latest sink is still behind pads after $round rounds"
  }
  foreach pad $late_pads {
    remove_pad $pad
    incr removed
  }
}
puts "clock balance: $removed pads removed"

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $out_db
write_def $out_def
