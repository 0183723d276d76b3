include = ["signoff/frl_cluster_bist.limits.toml", "signoff/frl_cluster.sources.toml", "$build/eco/frl_cluster/frozen_except.toml"]
design = "$build/eco/designs/frl_cluster_bist.json"

[vars]
build = "build"
chan_report = "build/signoff/frl_chan_bist/report.json"

# The memory test change on release 1.0's routed layout
[files]
synth = "$build/eco/frl_cluster/synth.v"
def = "$build/eco/frl_cluster/final.def"
gds = "$build/eco/frl_cluster/final.gds"

# Release 1.0's layout, of which only the memory test controller may change
# The except list is included from the layout stage, which writes it with
# each entry's reason: every name under u_mbist., which holds the changed
# and added registers and the gates and nets of their new cones, and by name
# each gate of the old cones that the stage removed, whose synthesized names
# no pattern tells from the rest of the design.
[frozen]
start = "$build/frl_cluster/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "logic"]
reason = "the memory test background change rebuilds the cones of the controller's changed registers and adds its background registers"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frl_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_cluster.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["$build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$build/eco/src/tb/models/fakeram_256x64.sv"]

# The partition with the change, and its own sign-off run
[[macro]]
name = "frl_chan"
lef = "$build/eco/frl_chan/frl_chan.lef"
gds = "$build/eco/frl_chan/final.gds"
lib = { slow = "$build/eco/frl_chan/frl_chan_slow.lib", typical = "$build/eco/frl_chan/frl_chan_typical.lib", fast = "$build/eco/frl_chan/frl_chan_fast.lib" }
report = "$chan_report"

# Data ports in the shift mode
# The functional budgets hold at the shift clock too, which only tightens them.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "nbr_xbar_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "frl_chan/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement, through the partitions' scan pins, which synthesis tied low"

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
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = ["u_chan*.rst_n", "u_chan*.ring_rst_n"]
reason = "each partition releases both resets through its own reset synchronisers, which the partition's own crossings check passes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.hold", "u_core_reset.meta"]
reason = "core reset pin, asserted asynchronously and released through the top's reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.hold", "u_ring_reset.meta"]
reason = "ring reset pin, asserted asynchronously and released through the top's reset synchroniser"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode each reset synchroniser passes its pin to the registers, so that the tester drives the resets while the chains shift"

# Memory fault runs
# March C- with one faulty SRAM model, which alone must be reported failing.
# Six are couplings within one word, which only the backgrounds find, and the
# sweep puts such a coupling into every slice of all 20 macros.
# design.json holds at most twelve bench runs, so these run as an extra bench,
# which counts for coverage and mutants.
[[extra_bench]]
top = "frl_cluster_tb"
files = ["$build/eco/src/tb/frl_tb_pkg.sv", "$build/eco/src/tb/march_timer.sv", "$build/eco/src/tb/activity_pkg.sv", "$build/eco/src/tb/frl_cluster_tb.sv", "$build/eco/src/tb/lane_monitor.sv", "$build/eco/src/tb/link_source.sv", "$build/eco/src/tb/macro_probe.sv", "$build/eco/src/tb/ring_ctrl.sv", "$build/eco/src/tb/virus_monitor.sv"]
plusargs = [
  "+test=bist_fault +sram_fault=stuck +fault_macro=u_chan0.u_line_buf.u_bank3.u_ram +fault_addr=5a +fault_bit=37 +fault_value=0",
  "+test=bist_fault +sram_fault=stuck +fault_macro=u_fec_buf1.u_ram +fault_addr=3c +fault_bit=101 +fault_value=1",
  "+test=bist_fault +sram_fault=transition +fault_macro=u_chan1.u_line_buf.u_bank2.u_ram +fault_addr=c3 +fault_bit=5 +fault_value=1",
  "+test=bist_fault +sram_fault=transition +fault_macro=u_fec_buf2.u_ram +fault_addr=ff +fault_bit=127 +fault_value=0",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=10 +fault_bit=12 +fault_value=1 +fault_pair_addr=11 +fault_pair_bit=50 +fault_coupling=idempotent +fault_forced=0",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=f0 +fault_bit=0 +fault_value=0 +fault_pair_addr=0f +fault_pair_bit=64 +fault_coupling=inversion",
  "+test=bist_fault +sram_fault=decoder +fault_macro=u_chan3.u_line_buf.u_bank0.u_ram +fault_addr=80 +fault_pair_addr=00",
  "+test=bist_fault +sram_fault=decoder +fault_macro=u_fec_buf0.u_ram +fault_addr=01 +fault_pair_addr=fe",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan2.u_line_buf.u_bank1.u_ram +fault_addr=20 +fault_bit=3 +fault_value=1 +fault_pair_addr=20 +fault_pair_bit=9 +fault_coupling=idempotent +fault_forced=1",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_fec_buf2.u_ram +fault_addr=9c +fault_bit=100 +fault_value=0 +fault_pair_addr=9c +fault_pair_bit=36 +fault_coupling=idempotent +fault_forced=0",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan3.u_line_buf.u_bank2.u_ram +fault_addr=77 +fault_bit=40 +fault_value=1 +fault_pair_addr=77 +fault_pair_bit=41 +fault_coupling=inversion",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_fec_buf1.u_ram +fault_addr=e1 +fault_bit=127 +fault_value=0 +fault_pair_addr=e1 +fault_pair_bit=0 +fault_coupling=inversion",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_chan0.u_line_buf.u_bank0.u_ram +fault_addr=4b +fault_bit=17 +fault_value=1 +fault_pair_addr=4b +fault_pair_bit=49 +fault_coupling=state +fault_forced=1",
  "+test=bist_fault +sram_fault=coupling +fault_macro=u_fec_buf3.u_ram +fault_addr=02 +fault_bit=8 +fault_value=0 +fault_pair_addr=02 +fault_pair_bit=7 +fault_coupling=state +fault_forced=0",
  "+test=bist_fault +sram_fault=sweep",
]
