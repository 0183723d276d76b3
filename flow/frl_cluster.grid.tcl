# Cluster top grid

set block [ord::get_db_block]
lassign $corridor_x corridor_x0 corridor_x1

# Rails, and M5 straps in the spine and channels
# The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3

# M6 and M7 straps over the whole block
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 1.0

# M8 and M9 straps under the bumps
# Each 16 um pad covers one strap of each rail, so that every bump meets its
# own rail whatever its place in the checkerboard. A second pair of straps
# between the bump columns halves the resistance of M9, which held most of
# the drop in the first flat analysis.
set half_pair [expr {($supply_strap_width + $supply_strap_spacing) / 2}]
set m9_offset [expr {[lindex $bump_origin 0] - $half_pair - $supply_strap_width / 2 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing $supply_strap_spacing -pitch $supply_strap_pitch -offset 8.0
add_pdn_stripe -grid core -layer M9 -width $supply_strap_width -spacing $supply_strap_spacing -pitch $supply_strap_pitch -offset $m9_offset

# Vias between the layers
# The cut pitches keep pdngen's via arrays on M6 to M7 and M8 to M9 within
# the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 pins from M6
define_pdn_grid -name partitions -macro -cells $chan_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# Join the FEC buffers' M4 pins to the spine's M5
define_pdn_grid -name buffers -macro -cells $buffer_master -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid buffers -layers {M4 M5}

# Keep M7 straps out of the neighbour bus corridor
# A routing obstruction stands there while pdngen runs and is removed after
# it, so that the router may use the corridor's M7 for the bus.
set corridor_block [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
  [ord::microns_to_dbu $corridor_x0] [ord::microns_to_dbu $core_margin] \
  [ord::microns_to_dbu $corridor_x1] [ord::microns_to_dbu [expr {$die_height - $core_margin}]]]
