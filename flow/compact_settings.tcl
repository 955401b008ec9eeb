# Layout settings of the compact derivative, read after flow/settings.tcl
# The derivative is the metal-only revision's function in a square slot. Every setting that
# is not named here is the base's.

# Outline
# The die may be at most 2,150 um wide and 2,150 um high. The height stays what the base's
# four macro rows need with its three channels and its margins to the north and south edges
# (the base's core height), and all of the area comes out of the width: the core is the
# widest whole number of sites that the die width leaves inside the margins. The targets
# below are the ones that the floorplan check holds: the starting utilization counted as the
# base counts it (synthesized cells and macros over the core) and the die's aspect.
set die_width_target 2150.0
set core_height_target 2091.68
set target_utilization 0.59
set aspect_ratio 1.02

# Split of the free width
# The core keeps about 763 um outside the two macro columns. At the base's first placement
# the spine's units (weight generator, crossbar, tree) held 245,000 um2 of cells, the west
# region's fenced units (input register, locators, configuration) 45,000 um2 beside the
# address generator's and the AHB slave's, and the east units (limiter, output buffer)
# 38,000 um2. The west region keeps the locator fence's 250 um width, its clearance to the
# column and 38 um to the core edge for the pin wires of the west edge; the east region keeps
# 110 um, which holds its cells at about a quarter of its area beside the output pins; the
# spine takes the rest, about 334 um, which holds its cells at about half of its fence.
set west_column_offset 320.0
set east_column_offset 110.0

# Spare cells
# The base's two groups beside the known ECOs give way to clusters on a grid over the whole
# core (flow/spare_grid.tcl). Each cluster holds one of each gate kind that the channel
# protection and metal-only ECOs took, two of the full adders' partner nor2b_1, and a tie
# cell. Clusters among the registers also hold two flops of the scan swap's kinds, one with
# reset and one with set, clocked by the register clock around them.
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
# The grid: rows at spare_row_pitch from the middle of the south margin, so that a row runs
# through the middle of every channel and of the north margin, and clusters at
# spare_column_pitch along a row, at spare_column_phase east of the core's west edge and every
# pitch from there, every other row shifted by half a pitch. A cluster's gates then lie within 143 um (Manhattan) of
# every site of the core outside the macros, by the grid's own geometry.
set spare_row_pitch 126.5
set spare_column_pitch 180.0
set spare_column_phase 95.0
set spare_grid_clearance 8.0
# A cluster gets flops where at least spare_flop_registers registers lie within
# spare_flop_radius (Manhattan) of it after the first global placement.
set spare_flop_registers 4
set spare_flop_radius 80.0
set spare_fabric_clock hclk

# The ECO stage takes a spare within the reach that the spare grid is built for.
set spare_reach 150.0

# Clock tree
# One clkbuf_16 at the pin drives the trunk inverters, so the port's driver sees its small
# input (7 fF against two clkinv_16 inputs of 38 fF and their wire) and the trunks get a
# sharp edge.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
# The taps in the east column's channels get two arms of their own at the centre, and five
# trunk inverters at the pin drive the spine's arms, the channels', the east region's and
# the west's southern and northern halves, as in the faster grade. The base's two trunks
# put the derivative's latest sinks over the 3.5 ns insertion limit on sign-off's wires
# (runs/clock_limits_signoff.rst).
set clock_east_arms apart
# The ECO stage adds no tree buffer and moves no tree cell.
set clock_trunk_repeaters {}
set clock_tree_moves {}
