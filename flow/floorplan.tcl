# Floorplan stage

source flow/common.tcl

# Read the netlist
read_verilog $build_dir/synth.v
link_design $level
read_timing_setup $level $platform_dir

# Make the die and rows
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins from the data flow
source flow/$level.plan.tcl

# Cut rows round macros and insert taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap flops for scan flops
source flow/scan_swap.tcl

save_stage $build_dir floorplan
write_verilog $build_dir/floorplan.v
