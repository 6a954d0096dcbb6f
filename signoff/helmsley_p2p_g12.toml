# helmsley_p2p_g12: the 1.2 GHz speed grade, in the 1.1 GHz grade's outline with the same RTL and bench
include = ["signoff/helmsley_p2p_g12.limits.toml", "signoff/common.toml"]
design = "design_g12.json"

[files]
synth = "build/helmsley_p2p_g12/synth/synth.v"
def = "build/helmsley_p2p_g12/final/final.def"
gds = "build/helmsley_p2p_g12/final/final.gds"

# CORE_PERIOD_PS: the core_clk period in ps that both modes' constraints take, rounded down
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }
