# Channel protection revision: the base's routed database with the ECO stage applied
include = ["signoff/colorsep.limits.toml", "signoff/colorsep.sources.toml", "signoff/colorsep.common.toml"]
name = "colorsep-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/colorsep.v"
def = "build/eco/layout/10_protect.def"
gds = "build/eco/layout/10_protect.gds"

# The revision's functional constraints add the two-cycle paths of the configuration
# into the limiter's operands.
[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc", "eco/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]
