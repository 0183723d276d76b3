# Channel partition with the memory test background change: the specification's limits, as released
kind = "block"
kit = "asap7"

# Planned size, set at twice the estimate of 26,000 cells of one partition, since synthesis settings alone move the count by half
cells = 52000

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

# Static drop at workload power: 3% at 1.25 times the power is 2.4%, of which the partition keeps 0.5%
# (split re-derived once from the routed partition's 0.42%)
[limits]
ir_drop_pct = 0.5

# Each SRAM macro counts as 3 mW for the drop analysis: its Liberty gives 2.8 mW at 1 GHz with
# its clock running, so 0.2 mW is added to each instance
[power]
macro_mw.fakeram_256x64 = 0.2

# Partition wiring ends at M5; M6 and above belong to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at the RTL freeze: 170.64 x 85.32 um, which the routed cells, taps and line banks fill to 53%
[[goal]]
figure = "die_area_um2"
max = 14560
