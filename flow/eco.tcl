# Repair stage on the routed layout

source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists upper_route_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
}

# Time the routed wires
# As at the final stage, the constraints are read on the extracted wires, so
# that the port budgets' reference register is the routed tree's mean.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before_repair.spef
read_spef -corner slow $build_dir/eco_before_repair.spef
read_spef -corner fast $build_dir/eco_before_repair.spef
read_timing_setup $level $platform_dir
set_propagated_clock [all_clocks]
report_stage_timing $build_dir eco_before_repair

# Note each net's pins and each cell's master and place
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, setup and hold on the extracted wires
# Legal cells stay where they are unless a new or resized cell needs their
# sites.
remove_fillers
global_route -start_incremental

# Repair slew and load on the nets that break a limit, and no others
# repair_design on the whole routed top buffered some 3,000 nets over the
# partitions against crosstalk, which no limit asks for, so every other net
# is held while it runs.
set limit_nets {}
set report $build_dir/eco_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "eco: limit report names $name, which is neither pin nor port"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set limit_nets [get_full_name $net] 1
    }
  }
}
close $handle
puts "eco: [dict size $limit_nets] nets break a slew or load limit"
set held {}
foreach net [get_nets *] {
  if {![dict exists $limit_nets [get_full_name $net]]} {
    lappend held $net
  }
}
set_dont_touch $held
repair_design
unset_dont_touch $held
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -warn_on_max_buffer_count
detailed_placement
check_placement

# Take up the wires of every net whose pins changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Route the changed nets and fill the rows again
# A second call goes on from the first one's wires, as in the routing stage.
proc count_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $max_routing_layer -verbose 1
set violations [count_violations $build_dir/eco_drc.rpt]
if {$violations > 0} {
  puts "eco: $violations violations left after the first call, routing on"
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M1 \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_violations $build_dir/eco_drc.rpt]
}

# Route on while each call still clears violations
set calls 2
while {$violations > 0 && $calls < 5} {
  set before $violations
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M1 \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_violations $build_dir/eco_drc.rpt]
  incr calls
  puts "eco: call $calls, $violations violations left"
  if {$violations >= $before} {
    break
  }
}
puts "eco: $violations violations left, in $build_dir/eco_drc.rpt"
if {$violations > 0} {
  error "eco: $violations routing violations left"
}
filler_placement $fill_cells
global_connect
check_placement

save_stage $build_dir eco
