# colorsep faster grade, scan shift mode, read after constraints/colorsep_fast_period.sdc

# Clocks
set shift_period 40.0

create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
set_clock_uncertainty -setup 1.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test inputs held on
# Shift mode: every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers hold their outputs inactive.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]
set_load 0.050 [get_ports pix_out_*]
set_max_transition 1.5 [current_design]
# Clock paths, 0.75 ns at every corner. The clock cells' tables sample input
# transition at 0.22, 0.63 and 1.77 ns; the tree keeps close to the middle point,
# where a clkinv_16 into 0.3 pF is 0.04 ns slower at 0.75 ns than at 0.63 ns.
set_max_transition 0.75 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel_edge [at_mean_arrival pix_clk]
set fabric_edge [at_mean_arrival hclk]

# Pixel domain ports and chains
set pixel_inputs [get_ports {pix_in_* pix_out_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set pixel_outputs [get_ports {pix_in_* pix_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]
set_input_delay {*}$pixel_edge -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_edge -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_edge -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_edge -min 0.0 $pixel_outputs

# AHB-Lite ports and the fabric chain
set fabric_inputs [get_ports {ahb_* hresetn scan_in[8]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[8]} -filter "direction == output"]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Pixel reset
set_input_delay {*}$pixel_edge -max 10.0 [get_ports pix_rst_n]
set_input_delay {*}$pixel_edge -min 0.0 [get_ports pix_rst_n]

# pix_rst_n is asynchronous in every mode and only reaches the reset synchronizers,
# whose outputs test mode holds inactive. The tester changes it at most once a shift
# period, after the 10 ns that every input may take, so it is bounded by that period.
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] $shift_period
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports pix_rst_n]
