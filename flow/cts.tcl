# Clock tree stage

source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/scan.odb
read_timing_setup $level $platform_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]

# Price clock wires as M5
# The platform's clock wire value is 51 ohm/um against M5's 19, which would
# buy a tree far deeper than the routed one needs.
set_wire_rc -clock -layer M5

# Take SRAM and partition clock pins off the clock
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers, and it does not balance the top's registers against
# the partitions' own insertion delay. Both kinds are hung on the register
# tree afterwards, at the point whose arrival suits them.
set hung_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram* $master_name]} {
    set pin [$inst findITerm clk]
    lappend hung_pins [list $pin sram]
    $pin disconnect
  } elseif {[info exists chan_master] && $master_name eq $chan_master} {
    set pin [$inst findITerm clk]
    lappend hung_pins [list $pin partition]
    $pin disconnect
  }
}
puts "cts: [llength $hung_pins] SRAM and partition clock pins taken off the clock"

# Read the partitions' insertion delay
# It was measured on the partition's routed layout, as the mean arrival at
# its registers.
if {[info exists chan_master]} {
  set measured [open $::env(CHAN_DIR)/final_clock_clk.txt]
  while {[gets $measured line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "clk"} {
      dict set insertion [lindex $fields 1] [lindex $fields 5]
    }
  }
  close $measured
  puts "cts: partition clk insertion measured on its layout: slow [dict get $insertion slow] ps, fast [dict get $insertion fast] ps"
}

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

# List the tree's buffers with their place and slow arrival
proc list_tree_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![catch {clock_arrival_at [$inst getName]/Y clk slow} arrival]} {
      lappend found [list $net $arrival [$inst getBBox]]
    }
  }
  return $found
}

# Build a line of repeaters from a source net towards a pin, returning them
# and their output nets
proc build_feed {block master name source box pin_x pin_y stages} {
  set built {}
  for {set i 0} {$i < $stages} {incr i} {
    set x [expr {round([$box xMin] + ($pin_x - [$box xMin]) * $i / double($stages))}]
    set y [expr {round([$box yMin] + ($pin_y - [$box yMin]) * $i / double($stages))}]
    set repeater [odb::dbInst_create $block $master ${name}_clock_$i]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clock_$i]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $output
    lappend built $repeater $output
    set source $output
  }
  return $built
}

# Choose a partition pin's feed
# Each feed starts at a tree net or at the clock port and runs in a straight
# line of repeaters to the pin, so that it loads its source with one input
# pin alone. The nearest candidates by a rough estimate are each built,
# timed at the pin and taken down again; the best is returned with the
# arrival it gave.
proc choose_feed {block master pin feeds wanted spacing stage_delay} {
  set name [[$pin getInst] getName]
  set units [$block getDbUnitsPerMicron]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  foreach candidate $feeds {
    lassign $candidate net arrival box
    set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($units)}]
    set stages [expr {max(1, int(ceil($distance / $spacing)))}]
    set estimate [expr {$arrival + $stages * $stage_delay}]
    lappend ranked [list [expr {abs($estimate - $wanted)}] $net $box $stages]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    lassign $candidate estimate net box stages
    set repeaters [build_feed $block $master $name $net $box $pin_x $pin_y $stages]
    $pin connect [lindex $repeaters end]
    estimate_parasitics -placement
    set arrival [clock_arrival_at $name/clk clk slow]
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $arrival $net $box $stages $pin_x $pin_y]
    }
    $pin disconnect
    foreach {repeater output} $repeaters {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output
    }
  }
  return $best
}

set units [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $clock_root_buffer]
set port_net [[$block findBTerm clk] getNet]
set port_feed [list $port_net 0.0 [[$block findBTerm clk] getBBox]]
set register_mean [mean_clock_arrival clk slow]
puts [format "cts: core registers' mean clock arrival %.1f ps at the slow corner" $register_mean]

# Feed each partition clock pin through repeaters of its own
# The pin is wanted at the registers' mean arrival less the partition's own
# insertion delay, which needs a feed earlier than the tree's leaves.
if {[info exists chan_master]} {
  set feeds [concat [list_tree_buffers $block] [list $port_feed]]
  set lateness 0.0
  set chosen {}
  foreach entry $hung_pins {
    lassign $entry pin kind
    if {$kind eq "partition"} {
      set wanted [expr {$register_mean - [dict get $insertion slow]}]
      set best [choose_feed $block $repeater_master $pin $feeds $wanted $clock_repeater_spacing $clock_repeater_delay]
      set lateness [expr {max($lateness, [lindex $best 0] - $wanted)}]
    }
  }

  # Delay the top's tree where a partition cannot be fed early enough
  # A far partition's feed from the port can still come later than wanted.
  # Buffers between the port and the tree's root then make the top's
  # registers later by that much, and the feeds are chosen again.
  if {$lateness > $clock_lateness_limit} {
    set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
    set root_loads [$port_net getITerms]
    set root_box [[[lindex $root_loads 0] getInst] getBBox]
    set source $port_net
    set goal [expr {$register_mean + $lateness}]
    set stage 0
    while {[mean_clock_arrival clk slow] < $goal} {
      set delay [odb::dbInst_create $block $delay_master clock_root_delay_$stage]
      $delay setLocation [$root_box xMin] [$root_box yMin]
      $delay setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_root_delay_$stage]
      $output setSigType CLOCK
      foreach load $root_loads {
        $load disconnect
        $load connect $output
      }
      [$delay findITerm A] connect $source
      [$delay findITerm Y] connect $output
      set source $output
      incr stage
      estimate_parasitics -placement
    }
    set register_mean [mean_clock_arrival clk slow]
    puts [format "cts: feeds came up to %.1f ps late, so %d buffers delay the top's tree to a mean of %.1f ps" \
      $lateness $stage $register_mean]
    set feeds [concat [list_tree_buffers $block] [list $port_feed]]
  }

  # Build each chosen feed
  foreach entry $hung_pins {
    lassign $entry pin kind
    if {$kind ne "partition"} {
      continue
    }
    set name [[$pin getInst] getName]
    set wanted [expr {$register_mean - [dict get $insertion slow]}]
    set best [choose_feed $block $repeater_master $pin $feeds $wanted $clock_repeater_spacing $clock_repeater_delay]
    lassign $best arrival net box stages pin_x pin_y
    set repeaters [build_feed $block $repeater_master $name $net $box $pin_x $pin_y $stages]
    $pin connect [lindex $repeaters end]
    puts [format "cts: %s clk fed from %s through %d repeaters, arriving at %.1f ps for %.1f wanted" \
      $name [$net getName] $stages $arrival $wanted]
  }
  estimate_parasitics -placement
}

# Hang each SRAM clock pin on the tree net nearest the registers' mean
# Each micron of wire counts as 0.2 ps against a candidate, and none is
# taken beyond reach.
set tree_buffers [list_tree_buffers $block]
foreach entry $hung_pins {
  lassign $entry pin kind
  if {$kind ne "sram"} {
    continue
  }
  set pin_box [$pin getBBox]
  set best ""
  foreach candidate $tree_buffers {
    lassign $candidate net arrival box
    set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($units)}]
    if {$distance > $sram_clock_reach} {
      continue
    }
    set cost [expr {abs($arrival - $register_mean) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no clock tree net within $sram_clock_reach um of [[$pin getInst] getName]"
  }
  lassign $best cost net arrival distance
  $pin connect $net
  puts [format "cts: %s clk on %s, driver arrival %.1f ps, %.1f um away" \
    [[$pin getInst] getName] [$net getName] $arrival $distance]
}
global_connect

# Read the constraints again behind the tree
# The port budgets now count from the registers' mean clock arrival, which
# the SDC finds once the tree is marked built.
read_timing_setup $level $platform_dir
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $build_dir cts_before_repair

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -warn_on_max_buffer_count
if {[info exists corridor_x]} {
  fence_bus_buffers [ord::get_db_block]
}
detailed_placement
check_placement

# Report the stage
estimate_parasitics -placement
report_stage_timing $build_dir cts
report_clock_arrival $build_dir cts clk
report_clock_arrival $build_dir cts ring_clk

# Report skew across the hierarchy
if {[info exists chan_master]} {
  report_hierarchy_skew $build_dir cts $::env(CHAN_DIR) $chan_master
}
report_design_area

save_stage $build_dir cts
