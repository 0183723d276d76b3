# Partition abstract

source flow/common.tcl

# Choose the stage and the folder of the views
# An early view from the placement lets the top be synthesized before the
# partition is routed.
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set view_dir $build_dir
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
read_db $build_dir/$stage.odb

# Time the layout, with its tree once routed
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_timing_setup $level $platform_dir
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  read_timing_setup $level $platform_dir
  estimate_parasitics -placement
}

# Write this corner's timing view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "abstract: wrote $view_dir/${level}_$corner.lib"

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: wrote $view_dir/$level.lef"
}
