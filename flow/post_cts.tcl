# Repair after the clock tree: setup at ss, hold at ss and ff, on the built tree
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/5_clock_tree.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/6_post_cts.odb"}]
set out_def [file rootname $out_db].def

# Corners
# Hold is signed off at ff_n40C_1v95 as well, so both corners are timed in
# one session and each repair sees the worse of the two. The SRAM has only
# its typical view, which serves both corners.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $in_db
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Constraints on the built tree
# The port budgets count from the mean clock arrival at the registers,
# which the constraints measure only once the tree is marked as built. They
# are read once in this session, because a second read of the reference
# pins fails.
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing before repair
puts "timing before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3

# Spare cells
# The tree has put the spare flops on its leaves, so from here on they are
# kept from repair like the spare gates.
set_dont_touch [get_cells spare_*]

# SRAM pin drivers
# A clkinv_16 gives the macro pin its 0.04 ns edge only from an input edge under
# about 0.08 ns, into its own 38 fF. No buffer drives that load so fast at ss
# (buf_16 gives 0.096 ns), so each pin inverter is driven by an inv_16, itself
# driven by an inv_8 that takes the wire from the address register. Both stages
# are placed beside the pin inverter, and repair mends the wire ahead of them.
set block [ord::get_db_block]
set stage_masters [lmap name $sram_pin_stages {[ord::get_db] findMaster $name}]
set pin_drivers 0
foreach inst [$block getInsts] {
  if {![regexp {\.u_(addr0|addr1|wmask0)_drv_\d+$} [$inst getName]]} {
    continue
  }
  # The inverter is kept from repair since placement, so it is let go while its
  # input is split.
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  set stage 0
  foreach master $stage_masters {
    set cell [odb::dbInst_create $block $master sram_pin_stage_${stage}_$pin_drivers]
    set output [odb::dbNet_create $block sram_pin_input_${stage}_$pin_drivers]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
    incr stage
  }
  $input connect $net
  $inst setDoNotTouch 1
  incr pin_drivers
}
global_connect
puts "repair: $pin_drivers SRAM pin inverters driven by [join $sram_pin_stages { and }]"
source flow/sram_pins.tcl
keep_sram_pin_wires

# Scan enable after the gate copies
# The copies of each clock gate share its SCE net, which then reaches
# across the die. The functional constraints hold scan_en at 0 and the
# timer gives a constant net no slew, so the case is lifted while
# repair_design buffers the enable's nets, and restored for timing. The
# router's later repair never sees these nets, so they keep 30 % in hand.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair
# The clock tree is kept as built, so setup and hold are mended in the data
# paths only.
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $post_tree_hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Timing after repair
estimate_parasitics -placement
puts "timing after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3

write_db $out_db
write_def $out_def
