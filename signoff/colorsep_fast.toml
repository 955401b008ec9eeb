# Faster grade: the metal-only revision's function at 100 MHz in the base's slot, built from
# its RTL through every stage as a new part
include = ["signoff/colorsep_fast.limits.toml", "signoff/colorsep.sources.toml", "signoff/colorsep.common.toml"]
name = "colorsep-fast"
design = "build/fast/src/design.json"

[files]
synth = "build/fast/synth/colorsep.v"
def = "build/fast/layout/9_eco.def"
gds = "build/fast/layout/9_eco.gds"

# The period comes first and the crossing bounds last in both modes. The functional mode
# also takes the revisions' two-cycle paths of the configuration into the limiter's operands.
[[mode]]
name = "func"
sdc = ["constraints/colorsep_fast_period.sdc", "constraints/colorsep_fast_func.sdc", "eco/colorsep_func.sdc", "constraints/colorsep_fast_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_fast_period.sdc", "constraints/colorsep_fast_shift.sdc", "constraints/colorsep_fast_crossings.sdc"]
