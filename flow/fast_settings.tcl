# Layout settings of the faster grade, read after flow/settings.tcl
# The grade is the metal-only revision's function at 100 MHz, a drop-in for the base's slot.
# Every setting that is not named here is the base's, so the outline, macro places, pins and
# power grid come out as the base's.

# Outline
# The die and core are the base's: the die 2740.68 um wide and the core as high as the
# base's four macro rows, three channels and margins need. The utilization then follows
# from the grade's cells (376,945 um2 at synthesis against the base's 342,428), and the
# floorplan check holds that figure.
set die_width_target 2740.68
set core_height_target 2091.68
set target_utilization 0.466

# Placement
# With the restructured accept terms, setup repair at placement took the buffer of pix_in_valid
# out and tied four gates to the pin, which the port buffer rule of sign-off refuses.
set keep_port_buffers 1
# The grade's read data register holds its value through the same gate that selects the table
# word, which the base's rules put in the table read corner while the register stayed in the
# fabric region. Its own output then crossed the lowest west channel to that gate and back,
# and the router's detour through the south margin left 1.55 ns of slew at the gate. The
# registers therefore join the corner, and only their path to the bus slave crosses.
set read_registers_in_corner 1

# ECO stage
# The first sign-off of the restructured grade found one pin at 1.536 ns of slew against
# 1.5 ns, at the end of an 830 um wire from a small repair inverter, which the ECO stage's
# extraction put under the limit. The stage keeps 15% of the slew limit in hand.
set eco_slew_margin 15

# Spare cells
# Clusters on a grid over the whole core as in the compact derivative (flow/spare_grid.tcl),
# with the same mix of gates, and flops only where registers lie around a cluster.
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
