# Layout settings of the power recovery stepping, read after flow/settings.tcl
# The stepping is the metal-only revision's function at 85 MHz with its macro clock pins
# gated, a drop-in for the base's slot. Its placement, tree, spares and ECO stage are the
# faster grade's (flow/fast_settings.tcl). Every setting that is not named here is the base's,
# so the outline, macro places, pins and power grid come out as the base's.

# Outline
# The die and core are the base's: the die 2740.68 um wide and the core as high as the
# base's four macro rows, three channels and margins need. The utilization then follows
# from the stepping's cells (347,964 um2 at synthesis against the base's 342,428, which gave
# 46.02%), and the floorplan check holds that figure.
set die_width_target 2740.68
set core_height_target 2091.68
set target_utilization 0.461

# Placement
# As in the grade, the nets from the data inputs to their port buffers stay as they are
# through repair, which the port buffer rule of sign-off asks for.
set keep_port_buffers 1
# The read mux of cfg_cdc sits in the table read corner and the read data registers in the
# fabric region, so 32 bits crossed the lowest west channel twice. In the first layout the
# gate and leaf buffer of bank 0's port 1 clock stand at that channel's mouth, and the ECO
# stage's reroutes of three mux inputs went round through the south margin, up to 2.29 ns
# of slew against 1.5 ns at sign-off. As in the grade, the registers join the corner, so
# only their path to the bus slave crosses.
set read_registers_in_corner 1

# ECO stage
# As in the grade, the stage's repair keeps 15% of the slew limit in hand against the
# difference between its extraction and sign-off's.
set eco_slew_margin 15

# Spare cells
# The grade's clusters on a grid over the whole core (flow/spare_grid.tcl), with the same mix
# of gates, and flops only where registers lie around a cluster.
set spare_units {}
set spare_grid_cells {
  sky130_fd_sc_hd__fa_1 1
  sky130_fd_sc_hd__nor2b_1 2
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__inv_1 1
  sky130_fd_sc_hd__nand2_1 1
  sky130_fd_sc_hd__nor2_1 1
  sky130_fd_sc_hd__and2_1 1
  sky130_fd_sc_hd__a21oi_1 1
  sky130_fd_sc_hd__o21ai_1 1
  sky130_fd_sc_hd__xor2_1 1
}
set spare_grid_flops {
  sky130_fd_sc_hd__sdfrtp_1 1
  sky130_fd_sc_hd__sdfstp_1 1
}
set spare_row_pitch 126.5
set spare_column_pitch 180.0
set spare_column_phase 95.0
set spare_grid_clearance 8.0
set spare_flop_registers 4
set spare_flop_radius 80.0
set spare_fabric_clock hclk
set spare_reach 150.0

# Clock tree
# The grade's tree. Each macro clock pin's gate takes the place of the stand-in buffer that
# fed the pin in the other builds, in the same leaf.
# One clkbuf_16 at the pin drives both trunk inverters, as in the compact derivative, where
# it kept 43 ps of insertion against the tree without it.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# The first trial tree's latest sinks hung on the two east arms, which drove 0.64 and 0.60 ns
# of slew into the sectors of both the east column's channels and the east region (four and
# three sectors over 800 um across), while the spine's arms drove two sectors each. With the
# channel sectors on the spine's arms, the spine's south arm drove eight sectors and its slew
# reached 0.77 ns after routing. The channels' taps therefore get two arms of their own at the
# centre, beside the spine's and the east region's, and the four arms of the channels and the
# east region hang on a trunk of their own from the pin. The two northern quarters of the west
# take a fourth trunk, since one west trunk reached 0.77 ns of slew at its farthest arm.
set clock_east_arms apart
# The apart arms hang on five trunk inverters behind the root buffer, which meet the
# clock-path limit, so the ECO stage adds no tree buffer and moves no tree cell.
set clock_trunk_repeaters {}
set clock_tree_moves {}

# Clock balance on global routes (flow/clock_balance.tcl)
# Pads leave the paths of the sinks within this window of the latest until the latest sink
# carries none.
set clock_balance_window 0.05
