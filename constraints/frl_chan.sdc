# Channel partition constraints

# Choose the mode
# Sign-off names the mode. The flow leaves it unset and times the functional
# clocks with the scan controls free and the scan ports' hold checks kept, so
# that both the enable tree and the shift paths are repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "frl_chan.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold the scan controls in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Derate cells and nets by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the line banks by 10%
# Their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load every port
# Abstract views are written without the driver, because the timing model
# would count its delay into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl

# Crossbar group input
# Inputs are registered at the pin, so the partition keeps 250 ps and leaves
# 750 ps of the cycle to the top's wires.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 750 [get_ports grp_in_*]
set_input_delay {*}$core -min 0 [get_ports grp_in_*]

# Output lanes
# Outputs come from flops, so the same split holds on the way out.
set_output_delay {*}$core -max 750 [get_ports lane_out_*]
set_output_delay {*}$core -min 0 [get_ports lane_out_*]

# Scan chains
# The chain of the ring clock is timed against it, the three others against
# the core clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set ring_scan_in [get_ports {scan_in[3]}]
set ring_scan_out [get_ports {scan_out[3]}]
set ring [at_mean_arrival ring_clk]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 4000 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 4000 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 4000 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out
} elseif {$mode eq "func"} {
  # Give the scan ports half a cycle of their clock
  # scan_en and test_mode are held by case analysis, so no shift path is live
  # and the scan ports carry no data, but their buffers and wires are timed.
  set_input_delay {*}$core -max 500 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 500 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 500 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out
} else {
  # Time the scan controls and ports as plain core-clock ports
  # They change only while the core clock is stopped, and their hold checks
  # make the flow buffer the enable tree and repair the shift paths.
  # scan_en and test_mode arrive half a cycle late here. Given a whole cycle,
  # repair strung scan_en's buffers into one chain of about 700 ps, which
  # left the top too little time to reach the partition's pin.
  set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -max 0 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 0 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 0 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 0 $ring_scan_out
  set_output_delay {*}$ring -min 0 $ring_scan_out
}

# Configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Resets
# Each reset is bounded by its own maximum delay below, so its input delay is
# taken from the ideal clock edge and not from the mean register arrival,
# which would charge the tree's insertion delay against that bound.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# Bound the asynchronous reset inputs
# Each reset enters its own synchroniser, which asserts at once and releases
# on the clock, so the wire needs only to settle within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
# Drop their hold check, which the synchronisers make moot
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the crossing from ring to core
# The configuration set is held while its synchronised request crosses, so it
# needs only to settle within one core cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop its hold check, which the held set makes moot
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the crossing from core to ring
# The status snapshot is held until the ring acknowledges it, so the same
# bound holds on the way back.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop its hold check, which the held snapshot makes moot
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
