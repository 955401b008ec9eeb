include = "signoff/colorsep.limits.toml"
design = "design.json"

[files]
synth = "build/synth/colorsep.v"
def = "build/layout/8_final.def"
gds = "build/layout/8_final.gds"

# The layout's copy of the SRAM LEF gives each input pin a gate area, which the kit's LEF lacks,
# so that the antenna rule sees the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]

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
