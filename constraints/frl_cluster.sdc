# Cluster top constraints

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
  error "frl_cluster.sdc: unknown mode $mode"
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

# Derate the FEC buffers by 10%
# Their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Keep 10 ps more hold in hand at the FEC buffers' inputs in the flow
# Their views are typical only. In run 7f sign-off read 0.3 ps of hold into
# an FEC buffer, where the flow's own extracted timing of the same layout
# read no end under 2.9 ps; the flow's repairs aim past that gap. Sign-off's
# modes do not read this margin.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 18 [get_pins {u_fec_buf*.u_ram/clk}]
}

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

# Scan chains
# The two chains of the ring clock are timed against it, the six others
# against the core clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_scan_in [get_ports {scan_in[6] scan_in[7]}]
set ring_scan_out [get_ports {scan_out[6] scan_out[7]}]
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
  # The controls change only while the core clock is stopped, so one core
  # cycle from the mean register arrival is ample, and their hold checks make
  # the flow buffer the enable tree and repair the shift paths. The scan
  # ports take the functional mode's half cycle, the tighter of the two
  # modes: with a whole cycle, the top's scan_in[1] wire to u_chan1 missed
  # it by 31.7 ps at sign-off.
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -max 500 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$ring -max 500 $ring_scan_in
  set_input_delay {*}$ring -min 0 $ring_scan_in
  set_output_delay {*}$ring -max 500 $ring_scan_out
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
