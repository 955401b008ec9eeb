# colorsep faster grade, functional mode, read after constraints/colorsep_fast_period.sdc

# Clocks
set fabric_period 20.0

create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
# Setup uncertainty is 3% of the period, as in the base.
set_clock_uncertainty -setup [expr {0.03 * $pixel_period}] [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test inputs held off
# Functional mode: no shift, resets and clock gates work as in the application.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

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

# Pixel input link
set_input_delay {*}$pixel_edge -max 4.4 [get_ports pix_in_* -filter "direction == input"]
set_input_delay {*}$pixel_edge -min 0.0 [get_ports pix_in_* -filter "direction == input"]
set_output_delay {*}$pixel_edge -max 4.4 [get_ports pix_in_* -filter "direction == output"]
set_output_delay {*}$pixel_edge -min 0.0 [get_ports pix_in_* -filter "direction == output"]

# Pixel output link
set_input_delay {*}$pixel_edge -max 5.0 [get_ports pix_out_* -filter "direction == input"]
set_input_delay {*}$pixel_edge -min 0.0 [get_ports pix_out_* -filter "direction == input"]
set_output_delay {*}$pixel_edge -max 5.0 [get_ports pix_out_* -filter "direction == output"]
set_output_delay {*}$pixel_edge -min 0.0 [get_ports pix_out_* -filter "direction == output"]

# AHB-Lite
# hresetn is released synchronously to hclk, as AHB-Lite requires, so it is timed with the bus.
set_input_delay {*}$fabric_edge -max 10.0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {ahb_* hresetn} -filter "direction == input"]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports ahb_* -filter "direction == output"]

# Scan chains
# In this mode the chain ports carry no data. They get the budget of the pixel links, so that
# their paths keep setup and hold checks; chain 8 runs on hclk.
set pixel_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pixel_edge -max 4.4 $pixel_chain_inputs
set_input_delay {*}$pixel_edge -min 0.0 $pixel_chain_inputs
set_output_delay {*}$pixel_edge -max 4.4 $pixel_chain_outputs
set_output_delay {*}$pixel_edge -min 0.0 $pixel_chain_outputs
set_input_delay {*}$fabric_edge -max 4.4 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_edge -max 4.4 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$pixel_edge 0.0 [get_ports {scan_en scan_mode}]

# Pixel reset
set_input_delay {*}$pixel_edge 0.0 [get_ports pix_rst_n]

# pix_rst_n may change at any time and is released through the reset synchronizers.
# Its wire to them is bounded by one pixel period instead of a recovery check.
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] $pixel_period
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports pix_rst_n]
