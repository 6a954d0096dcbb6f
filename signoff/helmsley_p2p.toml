include = "signoff/helmsley_p2p.limits.toml"
design = "design.json"

[files]
synth = "build/helmsley_p2p/synth/synth.v"
def = "build/helmsley_p2p/final/final.def"
gds = "build/helmsley_p2p/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macro models with the LEF pin names; the kit ships none that fit
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "pcie_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# ports that the locked limits leave open, at the budgets of the integration notes
[[timing.port]]
name = "xb_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rp_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_irq"
modes = ["func"]
output_ns = [0.0, 0.73]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
