# Partition abstract

source flow/common.tcl
read_db $build_dir/final.odb

# Time the routed layout with its tree
set ::clock_tree_built 1
read_timing_setup $level $platform_dir
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Write this corner's timing view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "abstract: wrote $build_dir/${level}_$corner.lib"

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  puts "abstract: wrote $build_dir/$level.lef"
}
