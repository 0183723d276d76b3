# Cluster top grid

set block [ord::get_db_block]
lassign $corridor_x corridor_x0 corridor_x1

# Rails, and M5 straps in the spine and channels
# The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3

# M6 straps over the whole block
# The offset puts a pair of both rails over the rows of each strip, where
# the strips' M5 straps can take it, and keeps every pair 0.5 um off the
# partitions' pin edges: a strap along the edge shuts their pins in.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset

# One more M6 pair along the north strip's outer rows
# The bus pins' buffers crowd these rows, 3 um from the regular pair.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $north_m6_offset \
  -number_of_straps 1 -starts_with GROUND

# M7 straps west and east of the corridor
set corridor_west_count [expr {int(($corridor_x0 - $core_margin - 1.0 - 1.632) / $upper_strap_pitch) + 1}]
set corridor_east_offset [expr {[snap_up [expr {$corridor_x1 - $core_margin - 1.0 + 0.5}] $upper_strap_pitch] + 1.0}]
set corridor_east_count [expr {int(($die_width - 2 * $core_margin - $corridor_east_offset - 1.632) / $upper_strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 1.0 \
  -number_of_straps $corridor_west_count
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset $corridor_east_offset \
  -number_of_straps $corridor_east_count

# Narrow M7 straps in the corridor
# They stand only over the strips and the spine, where the bus registers
# draw their current. Over the partitions the corridor's M7 is the bus's.
set corridor_offset [expr {$corridor_x0 - $core_margin + $corridor_strap_inset}]
add_pdn_stripe -grid core -layer M7 -width $corridor_strap_width -spacing $corridor_strap_spacing \
  -pitch $corridor_strap_pitch -offset $corridor_offset -number_of_straps $corridor_strap_count

# M8 and M9 straps over the whole core
# Straps of 2 um, the layers' widest, alternate VSS and VDD every 3.125 um,
# so that each 16 um pad covers at least two straps of its own rail. The M8
# offset puts a strap of each rail over the rows of both strips.
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing $supply_strap_spacing \
  -pitch $supply_strap_pitch -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $supply_strap_width -spacing $supply_strap_spacing \
  -pitch $supply_strap_pitch -offset $m9_offset -starts_with GROUND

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

# Keep M7 straps out of the corridor over the partitions
# Routing obstructions stand there while pdngen runs and are removed after
# it, so that the router may use the corridor's M7 for the bus.
set corridor_blocks {}
foreach chan [list u_chan1 u_chan3] {
  set box [[$block findInst $chan] getBBox]
  lappend corridor_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [ord::microns_to_dbu $corridor_x0] [$box yMin] [ord::microns_to_dbu $corridor_x1] [$box yMax]]
}

# Cut the corridor's M7 straps in the strips down to stubs
# In the strips the corridor's M7 takes every bus wire leaving its
# registers, so a strap there stands only where it joins an M8 strap to the
# nearest M6 strap of its rail: the spans given in um from the strip's outer
# core edge.
set core_top [expr {$die_height - $core_margin}]
foreach {edge sign stubs} [list $core_margin 1 $south_m7_stubs $core_top -1 $north_m7_stubs] {
  set cuts [list 0.0]
  foreach span $stubs {
    lappend cuts {*}$span
  }
  lappend cuts [expr {$strip_height - $core_margin}]
  foreach {from to} $cuts {
    set y0 [expr {$edge + $sign * $from}]
    set y1 [expr {$edge + $sign * $to}]
    lappend corridor_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      [ord::microns_to_dbu $corridor_x0] [ord::microns_to_dbu [expr {min($y0, $y1)}]] \
      [ord::microns_to_dbu $corridor_x1] [ord::microns_to_dbu [expr {max($y0, $y1)}]]]
  }
}
