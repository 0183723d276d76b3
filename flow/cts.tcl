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
# The sink slew aim is set at the slow corner so that register clock pins
# stay within the 60 ps limit at the typical corner.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew
set ::clock_tree_built 1
estimate_parasitics -placement

# List the free-running tree's buffers with their place and slow arrival
# The walk starts at the clock port and passes buffers alone, so that no
# branch behind a clock gate is offered to an SRAM or a partition.
proc list_tree_buffers {block} {
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      if {![catch {clock_arrival_at [$inst getName]/Y clk slow} arrival]} {
        lappend found [list $output $arrival [$inst getBBox]]
      }
    }
  }
  return $found
}

# Find the point at a share of the way along a path of points
proc path_point {points share} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set left [expr {$length * $share}]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step > 0 && $left <= $step} {
      set part [expr {$left / double($step)}]
      return [list [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}]]
    }
    set left [expr {$left - $step}]
  }
  return [lrange $points end-1 end]
}

# Build a line of repeaters from a source net along a path, returning them
# and their output nets
proc build_feed {block master name source points stages} {
  set built {}
  for {set i 0} {$i < $stages} {incr i} {
    lassign [path_point $points [expr {$i / double($stages)}]] x y
    set repeater [odb::dbInst_create $block $master ${name}_clock_buffer_$i]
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

# Choose a clock pin's feed
# Each feed starts at a tree net or at the clock port and runs in a line of
# repeaters to the pin, through the given turns, so that it loads its source
# with one input pin alone. The nearest candidates by a rough estimate are
# each built, timed at the pin and taken down again; the best is returned
# with the arrival it gave.
proc choose_feed {block master pin feeds wanted spacing stage_delay {turns {}}} {
  set name [[$pin getInst] getName]
  set units [$block getDbUnitsPerMicron]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set tried {}
  set per_stage {}

  # Try the six best, then six more with the stage delay that the first
  # six measured, should none come within 8 ps
  foreach round {1 2} {
    if {$round == 2} {
      if {abs([lindex $best 0] - $wanted) <= 8.0 || [llength $per_stage] == 0} {
        break
      }
      set stage_delay [expr {[tcl::mathop::+ {*}$per_stage] / [llength $per_stage]}]
      puts [format "cts: %s stage delay measured at %.1f ps" $name $stage_delay]
    }
    set ranked {}
    foreach candidate $feeds {
      lassign $candidate net arrival box
      if {[dict exists $tried [$net getName]]} {
        continue
      }
      set points [concat [list [$box xMin] [$box yMin]] $turns [list $pin_x $pin_y]]
      set distance 0.0
      foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set distance [expr {$distance + (abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
      }
      # Offer the shortest line and two longer ones
      # A line with one or two more repeaters than its length needs lets an
      # early source reach a late aim: in run 12c the top's FEC buffers were
      # fed up to 40 ps early or late and the partitions up to 30.
      set stages [expr {max(1, int(ceil($distance / $spacing)))}]
      foreach extra {0 1 2} {
        set count [expr {$stages + $extra}]
        set estimate [expr {$arrival + $count * $stage_delay}]
        lappend ranked [list [expr {abs($estimate - $wanted)}] $net $points $count $arrival]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
      lassign $candidate estimate net points stages source_arrival
      dict set tried [$net getName] 1
      set repeaters [build_feed $block $master $name $net $points $stages]
      $pin connect [lindex $repeaters end]
      estimate_parasitics -placement
      set arrival [clock_arrival_at $name/clk clk slow]
      lappend per_stage [expr {($arrival - $source_arrival) / $stages}]
      puts [format "cts: %s from %s through %d repeaters arrives at %.1f ps" $name [$net getName] $stages $arrival]
      if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 0] - $wanted)} {
        set best [list $arrival $net $points $stages]
      }
      $pin disconnect
      foreach {repeater output} $repeaters {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
      }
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
      set delay [odb::dbInst_create $block $delay_master clock_root_delay_buffer_$stage]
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
    lassign $best arrival net points stages
    set repeaters [build_feed $block $repeater_master $name $net $points $stages]
    $pin connect [lindex $repeaters end]
    puts [format "cts: %s clk fed from %s through %d repeaters, arriving at %.1f ps for %.1f wanted" \
      $name [$net getName] $stages $arrival $wanted]
  }
  estimate_parasitics -placement
}

# Feed each SRAM clock pin through repeaters of its own
# An SRAM's clock pin stands at the far end of its bank channel, where no
# register is placed, so a tree net hung on it directly arrived 60 to 85 ps
# late. Its feed is chosen as a partition's is, for an arrival at the
# registers' mean, and enters the channel at its south end and runs up it
# 2 um off the macro's pin edge. Partition feeds are not offered, since
# each must load its source with one pin alone.
set tree_buffers [list $port_feed]
foreach candidate [list_tree_buffers $block] {
  if {![string match *_clock_* [[lindex $candidate 0] getName]]} {
    lappend tree_buffers $candidate
  }
}
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $hung_pins {
  lassign $entry pin kind
  if {$kind ne "sram"} {
    continue
  }
  set name [[$pin getInst] getName]
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set side [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? -1 : 1}]
  set lane_x [expr {($side < 0 ? [$macro_box xMin] : [$macro_box xMax]) + $side * round(2.0 * $units)}]
  set turns [list $lane_x [expr {[$macro_box yMin] - round(1.0 * $units)}] $lane_x [$pin_box yMin]]
  set best [choose_feed $block $sram_master $pin $tree_buffers $register_mean $sram_clock_spacing $sram_clock_stage_delay $turns]
  lassign $best arrival net points stages
  set repeaters [build_feed $block $sram_master $name $net $points $stages]
  $pin connect [lindex $repeaters end]
  puts [format "cts: %s clk fed from %s through %d repeaters, arriving at %.1f ps for %.1f wanted" \
    $name [$net getName] $stages $arrival $register_mean]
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

# Release the register fences
# The fenced registers stay where placement put them, but the fences would
# keep hold buffers out, and the port registers need them: their budgets
# count from the mean clock arrival, and those at the die's edges are
# clocked later than that.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach member [$group getInsts] {
      $member setPlacementStatus LOCKED
    }
    odb::dbGroup_destroy $group
  }
  puts "cts: fence [$region getName] released, its registers locked"
  odb::dbRegion_destroy $region
}

# Repair slew and load behind the tree on the top
# The partition repairs them on its global routes. On the top, that repair
# buffered some 28,000 nets over the partitions, so it runs here, on the
# placement's wires.
if {$level eq "frl_cluster"} {
  repair_design
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {![info exists hold_on_routes_only]} {
  set hops [release_bus_hops [ord::get_db_block]]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -warn_on_max_buffer_count
  hold_bus_hops $hops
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
