# Power recovery stepping: the metal-only revision's function at 85 MHz with the macro clock
# pins gated, in the base's slot, built from its RTL through every stage as a new part
include = ["signoff/colorsep_lp.limits.toml", "signoff/colorsep.sources.toml", "signoff/colorsep.common.toml"]
name = "colorsep-lp"
design = "build/lp/src/design.json"

[files]
synth = "build/lp/synth/colorsep.v"
def = "build/lp/layout/9_eco.def"
gds = "build/lp/layout/9_eco.gds"

# The metal-only revision's constraints: the functional mode takes the revisions' two-cycle
# paths of the configuration into the limiter's operands after the base's file.
[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc", "eco/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]
