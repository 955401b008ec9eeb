# Metal-only revision: the channel protection revision's routed database with the lock and
# the revision register put in by metal and via changes alone
include = ["signoff/colorsep.limits.toml", "signoff/colorsep.sources.toml", "signoff/colorsep.common.toml"]
name = "colorsep-metal"
design = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/colorsep.v"
def = "build/metal/layout/11_metal.def"
gds = "build/metal/layout/11_metal.gds"

[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc", "eco/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]

# Every cell keeps its master and place, so base_layers holds the cells' own layers, li1
# inside the cells among them. li1 is not among the frozen layers: a frozen layer covers its
# wires, vias and fill, and an L1M1 via (cut mcon) is a via on li1, so naming li1 would forbid
# the new contacts on the spares' pins that any metal-only change on spares needs. The li1
# mask itself is judged by the GDS XOR of make metal_masks, which fails on any li1 difference.
[frozen]
start = "build/eco/layout/10_protect.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
except = ["spare_config_31", "u_config_regs.lock*"]
reason = "the LOCK register is the config group's spare flop spare_config_31, which keeps its master, place and clock leaf and takes the register's name, since a name is on no mask"
