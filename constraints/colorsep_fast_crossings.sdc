# colorsep faster grade, crossings between hclk and pix_clk, read last in both modes

# The two clocks are asynchronous in functional mode, and the tester's two shift clocks have
# no known phase, so every path between the domains gets a bound on its delay instead of a
# setup check, and no hold check. The bounds follow from the handshake of cfg_cdc and are the
# same in both modes.
set handshake_bound $pixel_period
set held_bound [expr {2 * $pixel_period}]

# Request, acknowledge and up states
# Each passes a two-flop synchronizer on the other side. Its wire must arrive within one pixel
# period so that the wait states that the bus sees stay within one pixel cycle of the
# specification's table.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk] $handshake_bound
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk] $handshake_bound

# Held address, write flag and write data
# They are loaded at or before the hclk edge that raises the request. The pixel side acts on
# them first at the third pix_clk edge after that edge: the first edge loads the request into
# the first synchronizer flop, the second into the second, and only the third samples the
# held values through cfg_req. That edge is more than two pixel periods after the load, so the
# paths have two pixel periods. An assertion in cfg_cdc checks in every testbench run that
# the values are stable from two pixel periods before each pixel edge that samples them.
set held_fabric [get_cells {u_ahb_slave.address* u_ahb_slave.write* u_cfg_cdc.write_data_q*}]
set_max_delay -ignore_clock_latency -from $held_fabric -to [get_clocks pix_clk] $held_bound

# Held read data
# It is loaded at the pix_clk edge that raises the acknowledge and stays until the request has
# fallen. The bus slave loads it on done, which needs the acknowledge through both hclk
# synchronizer flops, so no hclk edge sooner than two hclk periods (four pixel periods) after
# the load samples it. The bound is two pixel periods, which the same assertion checks.
set_max_delay -ignore_clock_latency -from [get_cells u_cfg_cdc.read_data_q*] -to [get_clocks hclk] $held_bound

# No hold check between the domains
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
