# Layout settings of colorsep, by stage

# Files
set design colorsep
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/layout"}]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
# The layout reads the platform's technology and cell LEFs, which sign-off
# also reads, so that both count the same antenna areas. The kit's cell LEF
# gives the diode a gate area as well, which made diodes count for more here.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $kit_dir/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set track_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# The layout's copy of the SRAM view drops the 0.04 ns pin slew limit that
# no cell meets, which would stop repair at the slow corner.
set sram_lib $kit_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {[info exists ::env(SRAM_LIB_LAYOUT)]} {
  set sram_lib $::env(SRAM_LIB_LAYOUT)
}
set rc_file $platform_dir/setRC.tcl
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Floorplan
set site unithd
set target_utilization 0.46
set utilization_tolerance 0.005
set aspect_ratio 1.3
set core_margin 10.0
set west_column_offset 500.0
set east_column_offset 300.0
set column_edge_gap 80.0
set column_macro_gap 110.0
set macro_row_grid 6.9
set macro_top_offset 0.8
set macro_halo 2.0
set short_row_limit 14.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 40.0
set strap5_width 3.2
set strap5_pitch 60.0
set macro_straps_least 3

# Placement
# and2_0 beside some cells breaks the npc.2 spacing rule of the kit's DRC, so repair may not
# use it either.
set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set place_density 0.62
set channel_density 40
set mouth_depth 60.0
# The clkinv_16 pin drivers are 11 um wide, and along the densest pin rows the
# farthest of them lands 11.5 um from its pin, so they may lie up to 14 um away.
set driver_reach 14.0
set sram_pin_driver sky130_fd_sc_hd__clkinv_16
set fence_clearance 30.0
set fabric_region_height 300.0
# The breakpoints and reciprocals, about 650 register bits, are read only by
# the locators and the register readback, so the configuration registers
# share the locator region. In a region of their own below it, their outputs
# overflowed the vertical tracks along its bottom edge.
set locate_modules {u_pixel_input u_locate_c u_locate_m u_locate_y u_locate_k u_config_regs}
set locate_region_width 250.0
set locate_region_height 500.0
set fabric_modules {u_ahb_slave u_cfg_cdc}
set spine_modules {u_weight_gen u_vertex_xbar u_accum_tree}
set table_word_registers {g_bank*.capture*_q*}
set table_read_registers {u_cfg_cdc.read_data_q*}
set register_read_registers {u_config_regs.*}
set register_read_module u_config_regs
set read_decode_module u_cfg_cdc
set table_read_region_width 150.0
set east_modules {u_ink_limiter u_pixel_output}
set unfenced_registers {u_pixel_input.stage_q*}
set max_wire_length 600.0
set setup_margin 0.0

# Spare cells
# One group beside each unit that the channel protection ECO changes. The
# limiter's mix follows a synthesis of its new operand logic, with a quarter
# or more to spare of each kind. Each group has flops for the eight register
# bits and a few more, of the scan swap's kinds, with reset or set for the
# register bits, so the register can sit at either end of its wires.
set spare_units {limiter u_ink_limiter config u_config_regs}
set spare_cells(limiter) {
  sky130_fd_sc_hd__fa_1 92
  sky130_fd_sc_hd__ha_1 4
  sky130_fd_sc_hd__maj3_1 4
  sky130_fd_sc_hd__xor2_1 4
  sky130_fd_sc_hd__nor2b_1 80
  sky130_fd_sc_hd__and2_1 12
  sky130_fd_sc_hd__nand2_1 6
  sky130_fd_sc_hd__nor2_1 6
  sky130_fd_sc_hd__inv_1 16
  sky130_fd_sc_hd__a21oi_1 4
  sky130_fd_sc_hd__o21ai_1 6
  sky130_fd_sc_hd__mux2_1 20
  sky130_fd_sc_hd__sdfrtp_1 8
  sky130_fd_sc_hd__sdfstp_1 2
  sky130_fd_sc_hd__sdfxtp_1 2
}
set spare_cells(config) {
  sky130_fd_sc_hd__mux2_1 10
  sky130_fd_sc_hd__nand2_1 8
  sky130_fd_sc_hd__nor2_1 8
  sky130_fd_sc_hd__and2_1 6
  sky130_fd_sc_hd__inv_1 6
  sky130_fd_sc_hd__a21oi_1 6
  sky130_fd_sc_hd__o21ai_1 4
  sky130_fd_sc_hd__sdfrtp_1 9
  sky130_fd_sc_hd__sdfstp_1 3
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_cells_per_tie 8
set spare_fill 0.2
set spare_clock pix_clk

# Scan
set pixel_chains 8
set chain_column_width 60.0
set scan_enable_fanout 24
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# Clock tree
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_arm_cell sky130_fd_sc_hd__clkinv_16
set clock_sector_cell sky130_fd_sc_hd__clkinv_16
set clock_tap_cell sky130_fd_sc_hd__clkinv_16
set clock_gate sky130_fd_sc_hd__sdlclkp_4
set stand_in_buffer sky130_fd_sc_hd__clkbuf_2
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_fanout 24
set leaf_span 200.0
set clock_tap_fanout 12
set clock_tap_span 400.0
set clock_sector_fanout 6
set clock_root_buffer ""
set clock_pad_cell sky130_fd_sc_hd__clkbuf_1
set clock_pad_window 0.30
set clock_pad_rounds 12
# Tree changes on the routed layout
# The ECO stage adds a clock buffer on a tree net for each entry of clock_trunk_repeaters (the
# net, the buffer's name, its place in um, and the tree cells that move behind it), moves each
# tree cell of clock_tree_moves to the place given, along its routed wires, and then takes
# out the delay pads that the tree's window (clock_pad_window) no longer needs.
# The centre trunk's wire runs 2.56 mm from the pin in the south-west corner, up the west
# region and east to the spine, 0.45 pF and 723 ohm on sign-off's extraction; driven from
# the pin, its far end, the four arm inputs at the spine, sees 0.800 ns of slew at ss,
# over the constraints' 0.75 ns on clock paths. The pin therefore drives one buffer, which
# drives the west trunk's inverter beside it and the centre trunk's inverter, moved 1.06 mm
# along the trunk's route, up the west region, so that each drives part of the wire
# (runs/clock_slew_eco_tree.rst).
set clock_trunk_repeaters {pix_clk clk_root 14.0 64.0 {clk_trunk clk_trunk_west}}
set clock_tree_moves {clk_trunk 390.0 750.0}
set leaf_skew 0.25
set insertion_limit 3.5
set skew_limit 0.6

# Repair after the clock tree
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set post_tree_setup_margin 0.0
set post_tree_hold_margin 0.05
set sram_pin_stages {sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_16}

# Routing
# met3 and met4 keep no global route reserve and met1 and met2 little,
# because the channel between the two lowest west banks needs nearly every
# horizontal track there, and the met4 straps leave the edges under them up
# to a third fewer vertical tracks. With reserves of 0.1 and 0.2 the route
# after repair went one track over on three edges at the east end of that
# channel, and with the pin buffers of the SRAMs in place a reserve of 0.05
# on met1 left one track over on the gcells that straddle the west column's
# east edge. met1 therefore keeps none either, and neither does met2, since
# vertical edges under the straps at the mouth of that channel then went one
# track over with reserves of 0.1 and 0.05.
set tie_cell sky130_fd_sc_hd__conb_1
set layer_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Timing ECO and the channel protection ECO
# The margins cover the router's extraction against sign-off's (Flow against
# sign-off timing). The channel protection ECO takes a spare within
# spare_reach (Manhattan) of where a new cell's inputs and loads meet, and its register
# takes the limiter group's flops.
set eco_setup_margin 0.30
set eco_hold_margin 0.07
set spare_reach 90.0
set spare_register_group limiter

# Final layout
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# Constraints of the layout stages
# The clock-path transition limit is the built tree's, and the routed clock report
# holds the tree to it. The stages read the constraints without it: the tree builder
# takes it as its slew aim for hclk's leaves, which left 37 register clock pins over
# sign-off's 0.15 ns at tt, and before the tree it only moves the timing-driven
# placement.
proc read_stage_sdc {files stem} {
  set text ""
  foreach file $files {
    set channel [open $file]
    append text [read $channel] "\n"
    close $channel
  }
  set channel [open $stem.stage.sdc w]
  puts -nonewline $channel [regsub -all -line {^set_max_transition .*-clock_path.*$} $text {}]
  close $channel
  read_sdc $stem.stage.sdc
}

# Variants
# A variant of the part (the compact derivative) keeps these settings and changes some in a
# file of its own, named by LAYOUT_SETTINGS and read last, so every stage and check of the
# variant reads the same values.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
