# Power grid stage

source flow/common.tcl
read_db $build_dir/floorplan.odb

# Join supply pins to the rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the partition grid
# The M5 straps are the partition's supply pins, which the top reaches from M6.
if {$level eq "frl_chan"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # Join the line banks' M4 pins to the straps
  define_pdn_grid -name banks -macro -cells $bank_master -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid banks -layers {M4 M5}
}

# Make the top grid
if {$level eq "frl_cluster"} {
  source flow/frl_cluster.grid.tcl
}

pdngen

# Open the corridor's M7 to the router again
if {$level eq "frl_cluster"} {
  foreach corridor_block $corridor_blocks {
    odb::dbObstruction_destroy $corridor_block
  }
}

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir pdn
