# Detailed routing stage

source flow/common.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_timing_setup $level $platform_dir
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists upper_route_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
}
if {[info exists bus_hop_slack]} {
  keep_bus_hops_straight [ord::get_db_block] $bus_hop_slack
}

# Fill the rows before routing
# Decap cells put in after routing can break spacing to the wires, so the
# router sees every filler.
filler_placement $fill_cells
global_connect
check_placement

# Route globally again for the router's guides
# Guides read from a file differ from the routes that they came from, so the
# global route of the last stage is made again here, unchanged.
global_route -congestion_iterations 100

# Route in detail
# A second call goes on from the first one's wires, which closed the last
# few knots at the top when the first left some. Wires start on the lowest
# signal layer, M2: M1 wires that the router laid across a cell's pin finger
# widened the M1 round one of the cell's V0 cuts, which V0.M1.AUX.3 bars.
proc count_violations {report} {
  if {![file exists $report]} {
    error "route: the router wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [count_violations $build_dir/route_drc.rpt]
if {$violations > 0} {
  puts "route: $violations violations left after the first call, routing on"
  detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_violations $build_dir/route_drc.rpt]
}
puts "route: $violations violations left, in $build_dir/route_drc.rpt"

save_stage $build_dir route
