include = "signoff/frl_chan.limits.toml"
design = "designs/frl_chan.json"

[vars]
build = "build"

[files]
synth = "$build/frl_chan/synth.v"
def = "$build/frl_chan/final.def"
gds = "$build/frl_chan/final.gds"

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

# Scan ports in the functional mode
# scan_en and test_mode are held at 0 there, so the scan ports carry no data,
# and they get half a cycle of their clock so that their buffers and wires
# are still timed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.cfg_ack", "u_cfg_core.cfg_loaded", "u_cfg_core.snapshot_ack", "u_cfg_node.cfg_req", "u_cfg_node.snapshot_req"]
reason = "four-phase handshake of the register set and the status snapshot, and the core's loaded flag, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_node.cfg_set", "u_cfg_node.cfg_configured"]
reason = "the register set is held from the request until the acknowledge has crossed back"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_core.snapshot_status", "u_cfg_core.snapshot_events"]
reason = "the snapshot is held from the core's acknowledge until the ring drops its request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.hold", "u_core_reset.meta"]
reason = "core reset pin, asserted asynchronously and released through the core's reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.hold", "u_ring_reset.meta"]
reason = "ring reset pin, asserted asynchronously and released through the ring's reset synchroniser"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode each reset synchroniser passes its pin to the registers, so that the tester drives the resets while the chains shift"

# Memory fault runs in the partition's line banks, and the disable run
# March C- with one faulty SRAM model, which alone must be reported failing.
# The partition is tested through the top's bench, whose RTL is listed here.
# Without them, a compare of one macro's slice that never fails survived the
# mutants, and the sweep puts a coupling into every slice of every macro.
[[extra_bench]]
top = "frl_cluster_tb"
files = ["rtl/top/*.sv", "tb/frl_tb_pkg.sv", "tb/march_timer.sv", "tb/activity_pkg.sv", "tb/frl_cluster_tb.sv", "tb/lane_monitor.sv", "tb/link_source.sv", "tb/macro_probe.sv", "tb/ring_ctrl.sv", "tb/virus_monitor.sv"]
plusargs = [
  "+test=bist_fault +sram_fault=stuck +fault_macro=u_chan0.u_line_buf.u_bank3.u_ram +fault_addr=5a +fault_bit=37 +fault_value=0",
  "+test=bist_fault +sram_fault=transition +fault_macro=u_chan1.u_line_buf.u_bank2.u_ram +fault_addr=c3 +fault_bit=5 +fault_value=1",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=10 +fault_bit=12 +fault_value=1 +fault_pair_addr=11 +fault_pair_bit=50 +fault_coupling=idempotent +fault_forced=0",
  "+test=bist_fault +sram_fault=decoder +fault_macro=u_chan3.u_line_buf.u_bank0.u_ram +fault_addr=80 +fault_pair_addr=00",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=20 +fault_bit=3 +fault_value=1 +fault_pair_addr=20 +fault_pair_bit=9 +fault_coupling=idempotent +fault_forced=1",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan3.u_line_buf.u_bank2.u_ram +fault_addr=77 +fault_bit=40 +fault_value=1 +fault_pair_addr=77 +fault_pair_bit=41 +fault_coupling=inversion",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan0.u_line_buf.u_bank0.u_ram +fault_addr=4b +fault_bit=17 +fault_value=1 +fault_pair_addr=4b +fault_pair_bit=49 +fault_coupling=state +fault_forced=1",
  "+test=bist_fault +sram_fault=sweep",
  # every channel disabled twelve times with short lines, lines sent against the line ends at its lanes
  "+test=disable_lines",
]

# Workload power of release 1.2
# The logic is all but the line banks, whose power stands in macro_power_mw.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 7.00

[[goal]]
figure = "sram_power_mw"
value = "macro_power_mw"
