include = ["signoff/colorsep.limits.toml", "signoff/colorsep.sources.toml", "signoff/colorsep.common.toml"]
design = "design.json"

[files]
synth = "build/synth/colorsep.v"
def = "build/layout/9_eco.def"
gds = "build/layout/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/colorsep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colorsep_shift.sdc"]
