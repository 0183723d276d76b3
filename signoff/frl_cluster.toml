include = ["signoff/frl_cluster.limits.toml", "signoff/frl_cluster.sources.toml"]
design = "design.json"

[vars]
build = "build"
views = "build/frl_chan"

[files]
synth = "$build/frl_cluster/synth.v"
def = "$build/frl_cluster/final.def"
gds = "$build/frl_cluster/final.gds"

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "frl_chan"
lef = "$views/frl_chan.lef"
gds = "$build/frl_chan/final.gds"
lib = { slow = "$views/frl_chan_slow.lib", typical = "$views/frl_chan_typical.lib", fast = "$views/frl_chan_fast.lib" }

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
# which counts for coverage and mutants, and so does a run too long for the
# design's bench, which takes FEC_COUNT past 1,024 repaired blocks.
[[extra_bench]]
top = "frl_cluster_tb"
files = ["tb/frl_tb_pkg.sv", "tb/march_timer.sv", "tb/activity_pkg.sv", "tb/frl_cluster_tb.sv", "tb/lane_monitor.sv", "tb/link_source.sv", "tb/macro_probe.sv", "tb/ring_ctrl.sv", "tb/virus_monitor.sv"]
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
  # over 1,024 repaired blocks on every link, past bit 10 of FEC_COUNT, in about 200,000 cycles
  "+test=fec_count",
  # a channel enabled between an unrepaired block's arrival and its read-out, whose groups must raise no event
  "+test=enable_unrep",
  # every channel disabled twelve times with short lines, lines sent against the line ends at its lanes
  "+test=disable_lines",
]

# Workload power of release 1.2
# The top's macros are its four FEC buffers and the four partitions at their
# own run's figure, so the rest is the top's own logic.
[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 31.7

[[goal]]
figure = "macro_and_partition_power_mw"
value = "macro_power_mw"
