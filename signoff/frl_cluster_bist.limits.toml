# FRL repeater cluster top with the memory test background change: the specification's limits, as released
kind = "block"
kit = "asap7"

# Planned size, set at twice the estimate of 20,000 cells of the top's own logic, since synthesis settings alone move the count by half
cells = 40000

# Core clock: 1.0 GHz at SS with 30 ps setup and 8 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Configuration ring clock: 100 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Input links, west edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Output lanes, east edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Neighbouring cluster's crossbar bus, north in and south out
[[timing.port]]
name = "nbr_xbar_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Configuration ring data, south edge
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

# Scan data, south edge, held to the ring's budget at the shift clock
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

# Every other port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Static drop at workload power: 3% at 1.25 times the power is 2.4%, of which the top keeps 1.9%
# (split re-derived once from the routed partition's 0.42%)
[limits]
ir_drop_pct = 1.9

# Each SRAM macro counts as 3 mW for the drop analysis: its Liberty gives 2.8 mW at 1 GHz with
# its clock running, so 0.2 mW is added to each instance
[power]
macro_mw.fakeram_256x128 = 0.2

# Top signals to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput: the slowest channel sustains two 64-bit groups every three cycles
[[goal]]
figure = "bench_sustained_groups_per_kcycle"
min = 666

# Outline at the RTL freeze: 348.84 x 280.8 um, two partitions wide and two high around the spine, 1.24 to 1
[[goal]]
figure = "die_area_um2"
max = 97955
