# Compact derivative: the metal-only revision's function in a square slot, built from its RTL
# through every stage as a new part
include = ["signoff/colorsep_compact.limits.toml", "signoff/colorsep_compact.sources.toml", "signoff/colorsep.common.toml"]
name = "colorsep-compact"
design = "build/compact/src/design.json"

[files]
synth = "build/compact/synth/colorsep.v"
def = "build/compact/layout/9_eco.def"
gds = "build/compact/layout/9_eco.gds"

# The metal-only revision's constraints: the base's, and the two-cycle paths of the
# configuration into the limiter's operands.
[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc", "eco/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]
