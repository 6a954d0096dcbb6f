# helmsley_p2p_g12: the 1.2 GHz speed grade, in the 1.1 GHz grade's outline with the same RTL and bench
include = ["signoff/helmsley_p2p_g12.limits.toml", "signoff/common.toml"]
design = "design_g12.json"
# The constraint audit of func at SS (a single-threaded timer session) took 59 min 40 s of its 60-minute
# time-out in r27 and ran out in the first run of r28, both with other runs on the machine.
patience = 2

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
