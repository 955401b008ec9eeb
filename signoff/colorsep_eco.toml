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

# The revision is an ECO on the base's routed database. The clock tree, the macros,
# the pins and the power grid stay as they were, and met5 and via4 carry only the grid.
[frozen]
start = "build/layout/9_eco.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["spare_limiter_*", "u_config_regs.protect*"]
reason = "the channel protection ECO changes logic, placement and routing on met1 to met4 only; the PROTECT register takes eight spare flops of the limiter group, which keep their places and their clock leaves and take the register's names"
