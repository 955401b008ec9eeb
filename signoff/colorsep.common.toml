# Settings that both revisions share

# The layout's copy of the SRAM LEF gives each input pin a gate area, which the kit's LEF lacks,
# so that the antenna rule sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Scan flops and chains are put in by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first placement"

# The fabric reset is released synchronously to hclk and timed with the bus
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

# In functional mode the chain ports carry no data and keep the pixel link's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# AHB-Lite fields that a slave of single word transfers does not use
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single word transfers, so the burst type and protection carry nothing for it, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which it treats alike"

# Configuration crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge"]
reason = "four-phase request and acknowledge between hclk and pix_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.fabric_up", "u_cfg_cdc.u_fabric_up_sync.stage2"]
reason = "each domain's up state reaches the other through a two-flop synchronizer and clears that side's handshake synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address", "u_ahb_slave.write", "u_cfg_cdc.write_data_q"]
reason = "address, direction and write data are held in hclk flops from before the request rises until the acknowledge has returned, and the pixel side reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.read_data_q"]
to = ["u_ahb_slave.hrdata_q"]
reason = "read data is held in pixel flops from before the acknowledge rises until the request falls, and the slave loads it only on its synchronized acknowledge"

# Pixel reset
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.stage1", "u_pix_reset_sync.stage2"]
reason = "pix_rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

# Synthesis splits the tree's carry-save registers into sum and carry otherwise than the RTL
# does, keeping their totals, so those registers and the ones they feed match only as a whole.
[[retimed]]
registers = ["u_accum_tree.*"]
reason = "synthesis re-splits the carry-save sum and carry registers of the tree (first_bit_sum, total_sum, total_carry) and keeps their totals; the equivalence proof of the placed netlist against the RTL covers the tree's outputs"
