# Partition abstract

source flow/common.tcl
read_db $build_dir/place.odb
read_timing_setup $level $platform_dir
estimate_parasitics -placement

# Write this corner's timing view
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# Write the LEF once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
