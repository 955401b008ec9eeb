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
# inside the cells among them. Sign-off files each li1-to-met1 contact (the L1M1 vias, whose
# cut is mcon) under li1, since it gives a via the layers it joins, so its li1 entry compares
# the router's li1 wires (of which neither layout has any) and every contact to a cell pin.
# The change needs new contacts on the spares' pins, which that entry takes for li1 changes.
# The li1 mask itself is compared by the GDS XOR of make metal_masks.
[frozen]
start = "build/eco/layout/10_protect.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["li1", "via4", "met5"]
except = ["spare_config_31", "u_config_regs.lock*"]
reason = "the LOCK register is the config group's spare flop spare_config_31, which keeps its master, place and clock leaf and takes the register's name, since a name is on no mask"
