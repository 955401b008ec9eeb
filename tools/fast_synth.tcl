# Synthesis of the faster grade of colorsep at the slow corner

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# Libraries, the SRAM's last
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef -library $kit_dir/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells left out
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
# Latches, three-state, delay and clock cells have no place in the logic. and2_0 beside some
# cells breaks the kit's npc.2 spacing rule, as sign-off's DRC showed, so it is left out too.
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__macro_sparecell*
    *__sdf* *__sedf* *__edfx* *__dfxbp_* *__dfrbp_* *__dfsbp_* *__dfbb*
    *__dlx* *__dlr* *__dlclkp_*
    *__ebufn_* *__einv*
    *__dlygate* *__dlymetal* *__clkdlybuf* *__clkbuf_* *__clkinv_* *__clkinvlp_*
    *__and2_0
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers as written
# Sign-off pairs every register of the RTL by name, so none is dropped, merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {pix_rst_n hresetn}

# Units stay apart in the names
set_keep_hierarchy -all -across

# Design
read_rtl -top colorsep {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Margin for the layout
# Without it the logic is built to meet the clock with nothing to spare, and
# the wires across the macro columns and the high fan-out nets of placement
# then take what is missing. Synthesis alone gives the pixel clock 1.5 ns
# more setup uncertainty than the constraints (3 % of the 10 ns period); layout and
# sign-off time against the constraints as written.
set_clock_uncertainty -setup [expr {0.300 + 1.5}] [get_clocks pix_clk]

# Instantiated clock gates and SRAM pin inverters stay as placed.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *_drv_*]

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/colorsep.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
