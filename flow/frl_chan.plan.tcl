# Channel partition macro and pin plan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the line banks by master
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend found [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
if {[llength $banks] != 4} {
  error "plan: found [llength $banks] instances of $bank_master, expected 4"
}

# Place the banks in two facing pairs under the north edge
# The west bank of a pair is mirrored so that its pins face the east bank's
# across the channel. A grid of 0.432 um in x keeps the banks on the M3, M5
# and site grids, and one of 0.048 um in y keeps their pins on M4 tracks.
set master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set bank_y [snap_down [expr {$core_top - $bank_height}] 0.048]
set x [snap_up $bank_west 0.432]
foreach {west east} $banks {
  place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation MY -exact
  set x [snap_up [expr {$x + $bank_width + $bank_channel}] 0.432]
  place_macro -macro_name [$east getName] -location [list $x $bank_y] -orientation R0 -exact
  set x [snap_up [expr {$x + $bank_width + $bank_back_gap}] 0.432]
}

# Fix the banks and give them halos
set halo [ord::microns_to_dbu $macro_halo]
foreach bank $banks {
  $bank setPlacementStatus FIRM
  odb::dbBox_create $bank $halo $halo $halo $halo
  set box [$bank getBBox]
  puts "plan: [$bank getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$bank getOrient]"
}

# Keep logic out of the channels between facing banks
# A channel's wires can leave it at its south end alone, and 750 cells
# placed inside one overflowed that end in global routing. A soft blockage
# keeps the placer out and still lets repair buffers in.
foreach {west east} $banks {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $channel setSoft
  puts [format "plan: soft blockage from %.3f to %.3f um between %s and %s" \
    [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$east_box xMin]] [$west getName] [$east getName]]
}

# Group the pins along the south edge
# Inputs enter at the west end next to the line banks' writers, outputs leave
# at the east end after the superblock builder, and clocks, resets, ring and
# scan pins sit between them, with the clock near the middle. Pins stand at
# least ten M5 tracks apart: packed on every other track, the top's router
# could not reach them without shorts over the partition's edge.
set inputs [get_ports grp_in_*]
set outputs [get_ports lane_out_*]
set others {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match grp_in_* $name] && ![string match lane_out_* $name]} {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $inputs -region bottom:[join $pins_in_span -]
set_io_pin_constraint -pin_names $outputs -region bottom:[join $pins_out_span -]
set_io_pin_constraint -pin_names $others -region bottom:[join $pins_mid_span -]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 10 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
