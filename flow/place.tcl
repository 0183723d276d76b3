# Placement stage

source flow/common.tcl
read_db $build_dir/pdn.odb
read_timing_setup $level $platform_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place globally, timing driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup at placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report the named paths
foreach {label from to} $path_reports {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "place: path report $label finds no cells for $from or $to"
  }
  puts "place: worst path of $label in $build_dir/place_$label.rpt"
  report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded > $build_dir/place_$label.rpt
}

# Count the SLVT share after repair
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

report_design_area
report_worst_slack -max
report_tns

save_stage $build_dir place
write_verilog $build_dir/place.v
