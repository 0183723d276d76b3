# Cluster top macro and pin plan

set block [ord::get_db_block]

# Find macros of one master, sorted by name
proc find_macros {block master_name count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "plan: found [llength $found] instances of $master_name, expected $count"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Measure the partition and the spine
set chans [find_macros $block $chan_master 4]
set chan_master_object [[lindex $chans 0] getMaster]
set chan_width [ord::dbu_to_microns [$chan_master_object getWidth]]
set chan_height [ord::dbu_to_microns [$chan_master_object getHeight]]
set spine_bottom [expr {$strip_height + $chan_height}]
set spine_top [expr {$die_height - $strip_height - $chan_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set east_x [expr {$die_width - $chan_east_gap - $chan_width}]
puts [format "plan: spine %.2f to %.2f um, %.2f um tall" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]

# Place the partitions 2x2 round the spine
# The south row is mirrored about x so that every pin edge faces the spine.
set chan_places [list \
  [list $chan_west_gap $spine_top R0] \
  [list $east_x $spine_top R0] \
  [list $chan_west_gap $strip_height MX] \
  [list $east_x $strip_height MX]]
foreach chan $chans place $chan_places {
  lassign $place x y orient
  place_macro -macro_name [$chan getName] -location [list $x $y] -orientation $orient -exact
}

# Place the FEC buffers west to east along the spine
# Each buffer's pins face west, to its front end's column. The corrector's
# column follows the second buffer, and the crossbar's the third, under the
# east partitions' input pins.
set buffers [find_macros $block $buffer_master 4]
set buffer_master_object [[lindex $buffers 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master_object getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master_object getHeight]]
set buffer_y [snap_down [expr {$spine_middle - $buffer_height / 2}] 0.048]
set x $core_margin
set index 0
foreach buffer $buffers {
  set buffer_x [snap_up [expr {$x + $front_end_column + $macro_halo}] 0.432]
  place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation R0 -exact
  set x [expr {$buffer_x + $buffer_width + $macro_halo}]
  if {$index == 1} {
    set corrector_x [list $x [expr {$x + $corrector_column}]]
    set x [expr {$x + $corrector_column}]
  }
  if {$index == 2} {
    set x [expr {$x + $crossbar_column}]
  }
  incr index
}

# Fix the macros and give the buffers halos
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $chans $buffers] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "plan: %s at %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
foreach buffer $buffers {
  odb::dbBox_create $buffer $halo $halo $halo $halo
}

# Check the neighbour bus corridor lies over the east partitions' east half
lassign $corridor_x corridor_x0 corridor_x1
if {$corridor_x0 < $east_x + $chan_width / 2 || $corridor_x1 > $east_x + $chan_width} {
  error "plan: corridor $corridor_x0 to $corridor_x1 um is not over the east half of the east partitions"
}
puts [format "plan: neighbour bus corridor %.3f to %.3f um" $corridor_x0 $corridor_x1]

# Fence the corrector, bus and lane output registers
# The corrector's registers stand in its column among the buffers. The bus is
# registered in the north strip, in the spine and in the south strip, so that
# each stage's wire crosses one partition row, and the lane registers stand at
# the east end next to the tx pins. The placer treats every region as a fence,
# and synthesis names only registers after their units, so each fence holds
# registers alone and is sized for them; their logic gathers round it.
proc add_region {block name box pattern} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "plan: region $name finds no cells for $pattern"
  }
  puts [format "plan: region %s, %d cells in %s um" $name $count [lmap v $box {format %.2f $v}]]
}
set strip_x0 [expr {($corridor_x0 + $corridor_x1 - $strip_region_width) / 2}]
set strip_x1 [expr {$strip_x0 + $strip_region_width}]
set middle_y0 [expr {$spine_middle - $register_region_height / 2}]
set middle_y1 [expr {$spine_middle + $register_region_height / 2}]
set east_end [expr {$die_width - $core_margin}]
lassign $corrector_x corrector_x0 corrector_x1
add_region $block corrector [list $corrector_x0 $middle_y0 $corrector_x1 $middle_y1] u_fec_corr.*
add_region $block bus_entry [list $strip_x0 [expr {$die_height - $strip_height}] $strip_x1 [expr {$die_height - $core_margin}]] u_nbr_pass.entry*
add_region $block bus_spine [list $corridor_x0 $middle_y0 $corridor_x1 $middle_y1] u_nbr_pass.spine*
add_region $block bus_exit [list $strip_x0 $core_margin $strip_x1 $strip_height] u_nbr_pass.bus_out*
add_region $block lane_out [list [expr {$east_end - $lane_out_column}] $middle_y0 $east_end $middle_y1] u_lane_out.*

# Place the clock and core reset at the middle of the west edge
place_pin -pin_name clk -layer $pin_layers_horizontal -location [list 0 $spine_middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layers_horizontal -location [list 0 [expr {$spine_middle - 1.0}]] -force_to_die_boundary

# Put the neighbour bus pins on every other M5 track across the corridor
# Bit i enters north and leaves south at the same x. On M7, half of these
# pins took the corridor's M7 tracks inside the strips, which the bus needs
# on its way out of them, and global routing overflowed there.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set bus_bits [llength [get_ports nbr_xbar_in*]]
set slots {}
foreach track $m5_tracks {
  set track_x [ord::dbu_to_microns $track]
  if {$track_x >= $corridor_x0 + 0.1 && $track_x <= $corridor_x1 - 0.1} {
    lappend slots $track_x
  }
}
set slot_step [expr {[llength $slots] / $bus_bits}]
if {$slot_step < 2} {
  error "plan: the corridor has [llength $slots] M5 tracks for $bus_bits bus pins"
}
set slot_offset [expr {([llength $slots] - ($bus_bits - 1) * $slot_step - 1) / 2}]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set pin_x [lindex $slots [expr {$slot_offset + $bit * $slot_step}]]
  place_pin -pin_name nbr_xbar_in\[$bit\] -layer M5 -location [list $pin_x $die_height] -pin_size {0.024 0.084} -force_to_die_boundary
  place_pin -pin_name nbr_xbar_out\[$bit\] -layer M5 -location [list $pin_x 0] -pin_size {0.024 0.084} -force_to_die_boundary
}
puts [format "plan: %d bus pins each way on M5 from %.3f to %.3f um" $bus_bits [lindex $slots $slot_offset] $pin_x]

# Group the other pins by edge
# Input links enter the west end of the spine and output lanes leave its east
# end. The neighbour bus enters north and leaves south inside the corridor, and
# ring and test pins sit on the south edge below the partitions' middle gap.
set spine_span "[expr {$spine_bottom + 1.0}]-[expr {$spine_top - 1.0}]"
set ring_test {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(ring_|scan_|test_mode)} $name]} {
    lappend ring_test $name
  }
}
set_io_pin_constraint -pin_names [get_ports rx_*] -region left:$spine_span
set_io_pin_constraint -pin_names [get_ports tx_*] -region right:$spine_span
set_io_pin_constraint -pin_names $ring_test -region bottom:[join $ring_pins_span -]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Keep the spine's logic out of the strips
# The strips hold the bus registers and their buffers next to the corridor,
# and the south strip the ring and test pins' buffers. Spine logic that the
# placer spread into the rest of the strips drew M7 bundles over the
# partitions back to the spine. The blockages are soft, since the strips'
# taps stand under them, and they keep global placement out.
set strip_keep [list [list [expr {$corridor_x0 - $strip_bus_margin}] [expr {$die_width - $core_margin}]]]
set south_keep [concat $strip_keep [list $ring_pins_span]]
foreach {strip_y0 strip_y1 keep} [list \
    $core_margin $strip_height $south_keep \
    [expr {$die_height - $strip_height}] [expr {$die_height - $core_margin}] $strip_keep] {
  set x $core_margin
  foreach span [lsort -real -index 0 $keep] {
    lassign $span keep_x0 keep_x1
    if {$keep_x0 > $x} {
      [odb::dbBlockage_create $block {*}[lmap value [list $x $strip_y0 $keep_x0 $strip_y1] {ord::microns_to_dbu $value}]] setSoft
      puts [format "plan: strip blockage from %.2f to %.2f um at %.2f um" $x $keep_x0 $strip_y0]
    }
    set x $keep_x1
  }
  if {$x < $die_width - $core_margin} {
    [odb::dbBlockage_create $block {*}[lmap value [list $x $strip_y0 [expr {$die_width - $core_margin}] $strip_y1] {ord::microns_to_dbu $value}]] setSoft
    puts [format "plan: strip blockage from %.2f to %.2f um at %.2f um" $x [expr {$die_width - $core_margin}] $strip_y0]
  }
}
