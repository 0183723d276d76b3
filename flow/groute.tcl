# Global routing stage

source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists upper_route_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
}
if {[info exists bus_hop_slack]} {
  keep_bus_hops_straight [ord::get_db_block] $bus_hop_slack
}

# Route globally
# Overflow stops the stage here, since detailed routing of an overflowing
# layout runs for hours and ends with shorts.
global_route -congestion_report_file $build_dir/groute_congestion.rpt -congestion_iterations 100

# Read the constraints on the global routes
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the routes, it picked one
# 35 ps off the mean, which put hold buffers on the neighbour bus inputs that
# then missed setup.
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
read_timing_setup $level $platform_dir
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Repair on global routes, then route again where cells moved
# repair_design runs here on the partition alone: on the top it buffered
# some 28,000 nets over the partitions against crosstalk, which no limit asks
# for, and filled the rows that hold repair needed.
estimate_parasitics -global_routing
report_stage_timing $build_dir groute_before_repair
if {$level eq "frl_chan"} {
  repair_design
}
# On the top, repair only the failing paths' cells
# In run 12d five ends missed setup by up to 44.8 ps before repair, and the
# repair's closing step over all cells put in 15,367 buffers and resized
# 8,623 cells, most on paths that met, for some 2 mW of workload power.
if {$level eq "frl_cluster"} {
  repair_failing_setup $setup_margin
} else {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set hops [release_bus_hops [ord::get_db_block]]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 30 -warn_on_max_buffer_count
hold_bus_hops $hops
if {[info exists hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/groute_congestion.rpt -congestion_iterations 100

# Check antenna rules
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing; any find is repaired with the kit's diode-free bridges.
set antennas [check_antennas]
puts "groute: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Report the stage
estimate_parasitics -global_routing
report_stage_timing $build_dir groute
report_clock_arrival $build_dir groute clk
report_design_area

save_stage $build_dir groute
