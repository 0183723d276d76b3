include = "signoff/frl_chan.limits.toml"
design = "designs/frl_chan.json"

[files]
synth = "build/frl_chan/synth.v"
def = "build/frl_chan/final.def"
gds = "build/frl_chan/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frl_chan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_chan.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets of the partition
# Inputs are registered at the pin and outputs come from flops, so the
# partition keeps 250 ps of each cycle and the top's wires get the rest.
[[timing.port]]
name = "grp_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lane_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
