# Cluster top constraints

# Choose the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "frl_cluster.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan controls in shift mode
# Both are left free in the functional mode, so that the enable tree and the
# test-mode muxes are timed there.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Derate cells and nets by 5%
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the FEC buffers by 10%
# Their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load every port
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Input links
set_input_delay {*}$core -max 400 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]

# Output lanes
set_output_delay {*}$core -max 450 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]

# Neighbour bus
set_input_delay {*}$core -max 500 [get_ports nbr_xbar_in*]
set_input_delay {*}$core -min 0 [get_ports nbr_xbar_in*]
set_output_delay {*}$core -max 500 [get_ports nbr_xbar_out*]
set_output_delay {*}$core -min 0 [get_ports nbr_xbar_out*]

# Scan controls and chains
if {$mode eq "func"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode scan_in*}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
  set_output_delay {*}$core -max 0 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]

  # Bound the test pins, which are static in the functional mode
  # They change only while the core clock is stopped, so their wires need
  # only to settle within one core cycle.
  set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_en test_mode scan_in*}]
  # Drop their hold check, which the stopped clock makes moot
  set_false_path -hold -from [get_ports {scan_en test_mode scan_in*}]
  # Bound the scan outputs alike
  set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
  # Drop their hold check alike
  set_false_path -hold -to [get_ports scan_out*]
} else {
  set_input_delay {*}$core -max 4000 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 4000 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

# Configuration ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Resets
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Bound the asynchronous reset inputs
# Each level's synchroniser asserts at once and releases on its clock, so the
# reset wires need only settle within one core cycle.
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
