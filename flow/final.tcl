# Final layout: fill, supplies, database and DEF, then routing checks and timing
source flow/settings.tcl
set_thread_count $threads
set in_db [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : "$build_dir/7_route.odb"}]
set out_db [expr {[info exists ::env(OUT_DB)] ? $::env(OUT_DB) : "$build_dir/8_final.odb"}]
set out_def [file rootname $out_db].def
set report_stem [file rootname $out_db]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
read_db $in_db

# Fill
# Plain fill cells only: decap cells placed after routing can break the
# spacing to the wires above them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The extraction below drops the router's patches, so the layout is written
# before it.
write_db $out_db
write_def $out_def

# Routing checks
drt::check_drc -output_file $report_stem.drc.rpt
check_antennas -report_file $report_stem.antenna.rpt
report_wire_length -summary -detailed_route

# Timing on extracted wires
set ::clock_tree_built 1
read_stage_sdc $::env(SDC_FILE) [file rootname $out_db]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_stem.spef
read_spef $report_stem.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
