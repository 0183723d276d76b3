# Memory test change on the routed layout

source flow/common.tcl
source flow/reports.tcl
source flow/over_partitions.tcl
set release_dir $::env(RELEASE_DIR)
read_db $release_dir/final.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
if {[info exists upper_route_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
}
if {[info exists bus_hop_slack]} {
  keep_bus_hops_straight [ord::get_db_block] $bus_hop_slack
}

set block [ord::get_db_block]
set db [ord::get_db]
set scope u_mbist.

# Plan the change from both synthesized netlists
set plan $build_dir/eco_bist_plan.tsv
exec python3 scripts/eco_cones.py --old $release_dir/synth.v --new $build_dir/synth.v --top $level --scope $scope \
  --lef {*}$::env(SC_LEF) {*}$macro_lefs --lib {*}$::env(LIBS_SLOW) --plan $plan >@ stdout 2>@ stderr
set changed {}
set added {}
set gates {}
set handle [open $plan]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    changed { lappend changed [lrange $fields 1 end] }
    added { lappend added [lrange $fields 1 end] }
    gate { lappend gates [lrange $fields 1 end] }
    default { error "eco bist: unknown line in $plan: $line" }
  }
}
close $handle
puts "eco bist: [llength $changed] registers to change, [llength $added] to add, [llength $gates] gates to add"

# Note each cell's master and place, and each net's wire
# A net whose wire differs after routing counts as rerouted, whether its
# pins changed or the router moved it for a neighbour.
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return [$wire getLength]
  }
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set wire_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire_before([$net getName]) [wire_print $net]
  }
}

remove_fillers
global_route -start_incremental

# Find the registers by their names without the synthesized kind
# The database escapes the brackets of the netlist's names.
proc db_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}
proc register_name {inst} {
  return [regsub {\$_\w+_$} [string map [list \\ {}] [$inst getName]] {}]
}
array set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set registers([register_name $inst]) $inst
  }
}

# Find or make the net of a plan's net key
set touched {}
array set inner_nets {}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco bist: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc key_net {key} {
  global block registers inner_nets scope
  set parts [split $key |]
  switch [lindex $parts 0] {
    port {
      set bterm [$block findBTerm [lindex $parts 1]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [db_name [lindex $parts 1]]]
      }
      if {$bterm eq "NULL"} {
        error "eco bist: no port [lindex $parts 1]"
      }
      return [$bterm getNet]
    }
    register {
      if {![info exists registers([lindex $parts 1])]} {
        error "eco bist: no register [lindex $parts 1]"
      }
      return [pin_net $registers([lindex $parts 1]) [lindex $parts 2]]
    }
    cell {
      set inst [$block findInst [db_name [lindex $parts 1]]]
      if {$inst eq "NULL"} {
        error "eco bist: no cell [lindex $parts 1]"
      }
      return [pin_net $inst [lindex $parts 2]]
    }
    inner {
      set name [lindex $parts 1]
      if {![info exists inner_nets($name)]} {
        set inner_nets($name) [odb::dbNet_create $block "${scope}eco_net[string trim $name _]"]
      }
      return $inner_nets($name)
    }
  }
  error "eco bist: unknown net key $key"
}

# Free the changed registers' data pins
set old_cones {}
foreach entry $changed {
  lassign $entry name key
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco bist: no register $name in the layout"
  }
  set iterm [$inst findITerm D]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_cones [$net getName]
    dict set touched [$net getName] 1
  }
  $iterm disconnect
}

# Add the new registers as plain flops
# They stay out of the scan chains, so that every chain, the chain files and
# the tester's patterns of release 1.0 hold as they are. Each is a controller
# register that the start of a test loads, and the memory test itself checks
# them.
set new_cells {}
foreach entry $added {
  lassign $entry name master_name key siblings
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco bist: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  set registers([register_name $inst]) $inst
  lappend new_cells $inst
}

# Add the cones' gates and wire them
foreach entry $gates {
  set name [lindex $entry 0]
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "eco bist: no cell [lindex $entry 1]"
  }
  set inst [odb::dbInst_create $block $master "${scope}eco_cell[string trim $name _]"]
  lappend new_cells $inst
}
foreach entry $gates inst [lrange $new_cells [llength $added] end] {
  foreach {pin key} [lrange $entry 2 end] {
    set net [key_net $key]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}
foreach entry [concat $changed $added] {
  set key [lindex $entry [expr {[llength $entry] == 2 ? 1 : 2}]]
  set inst $registers([regsub {\$_\w+_$} [lindex $entry 0] {}])
  set net [key_net $key]
  [$inst findITerm D] connect $net
  dict set touched [$net getName] 1
}

# Sweep the dead gates of the old cones
# A gate goes when no pin or port reads any of its outputs, and its inputs
# are then looked at in turn. Registers, macros and kept cells stay.
set removed 0
set removed_names {}
set pending $old_cones
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || [$driver isDoNotTouch] || [$driver isBlock]
      || [regexp {^(DFF|SDF|ICG|TAPCELL)} [[$driver getMaster] getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && ![$input isSpecial]} {
      lappend pending [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
  incr removed
}
puts "eco bist: $removed dead gates of the old cones removed"

# Give each released net that the new cones read one buffer
# The new loads of a net that still has loads of release 1.0 hang on one
# buffer, which stands at the net's driver, so that the released paths see
# one more input pin. Without it, the partition's new registers loaded its
# core reset net, and a scan-mode reset path of release 1.0 lost 55 ps in
# flat timing, to -12.4 ps.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolation_master [$db findMaster BUFx2_ASAP7_75t_L]
set isolation_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || ![info exists wire_before([$net getName])]} {
    continue
  }
  set new_loads {}
  set old_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr old_loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr old_loads
    }
  }
  if {[llength $new_loads] < 2 || $old_loads == 0} {
    continue
  }
  set name "${scope}eco_isolate[llength $isolation_cells]"
  set buffer [odb::dbInst_create $block $isolation_master $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  dict set touched [$net getName] 1
  dict set touched [$buffer_net getName] 1
  lappend isolation_cells $buffer
  lappend new_cells $buffer
}
puts "eco bist: [llength $isolation_cells] released nets read through a buffer"

# Place the new cells between the pins they join, copying far-reaching gates
# Each cell is drawn to the nearest point of the box round each net's other
# pins, so that a gate between broadcast inputs and one load sits by the load,
# and a gate whose loads lie in groups over 30 um apart gets a copy for each
# group. Placed at the mean of their neighbours, the top's new cells put 330
# more nets across the spine, whose M6 over the FEC buffers was full, and 582
# routing violations stayed.
set place_netlist $build_dir/eco_bist_place_netlist.tsv
set handle [open $place_netlist w]
puts $handle "# Generated by flow/eco_bist.tcl: new cells and the nets that meet them"
set new_kinds {}
foreach inst [lrange $new_cells 0 [expr {[llength $added] - 1}]] {
  dict set new_kinds [$inst getName] register
}
foreach inst [lrange $new_cells [llength $added] end] {
  dict set new_kinds [$inst getName] gate
}
foreach inst $isolation_cells {
  dict set new_kinds [$inst getName] isolation
}
set place_nets {}
foreach inst $new_cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  puts $handle "cell\t[$inst getName]\t[$master getName]\t[dict get $new_kinds [$inst getName]]\t$area"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set place_nets [$net getName] $net
    }
  }
}
dict for {name net} $place_nets {
  puts $handle "net\t$name"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set direction [$iterm getIoType]
    if {[dict exists $new_kinds [$inst getName]]} {
      puts $handle "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction"
    } else {
      lassign [$inst getLocation] origin_x origin_y
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set x $origin_x
        set y $origin_y
      }
      puts $handle [format "fixed\t%.3f\t%.3f\t%s\t%s\t%s\t%s\t%.3f\t%.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}] $direction [$inst getName] \
        [[$iterm getMTerm] getName] [expr {[$inst isBlock] ? "macro" : "cell"}] [expr {$origin_x / 1000.0}] [expr {$origin_y / 1000.0}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      puts $handle [format "fixed\t%.3f\t%.3f\t%s\tPORT\t%s\tport\t%.3f\t%.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$bterm getIoType] [$bterm getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}

# Give the free room of each 5 um bin
# Rows count as room, and release 1.0's cells and macros take theirs away.
set bin_size 5000
array set bin_room {}
proc add_room {box area_sign} {
  global bin_size bin_room
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin_size}]} {$bx * $bin_size < $x1} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by * $bin_size < $y1} {incr by} {
      set width [expr {min($x1, ($bx + 1) * $bin_size) - max($x0, $bx * $bin_size)}]
      set height [expr {min($y1, ($by + 1) * $bin_size) - max($y0, $by * $bin_size)}]
      if {$width > 0 && $height > 0} {
        set key "$bx\t$by"
        if {![info exists bin_room($key)]} {
          set bin_room($key) 0.0
        }
        set bin_room($key) [expr {$bin_room($key) + $area_sign * $width * $height / 1.0e6}]
      }
    }
  }
}
foreach row [$block getRows] {
  add_room [$row getBBox] 1
}
foreach inst [$block getInsts] {
  if {[info exists cell_before([$inst getName])] && [$inst getPlacementStatus] ne "NONE"} {
    add_room [$inst getBBox] -1
  }
}
puts $handle "bins\t[expr {$bin_size / 1000.0}]"
foreach key [array names bin_room] {
  if {$bin_room($key) > 0.0} {
    puts $handle [format "bin\t%s\t%.3f" $key $bin_room($key)]
  }
}
close $handle
set placement_file $build_dir/eco_bist_place.tsv
set eco_place_options [dict get {frl_chan --mean frl_cluster {--fill 0.5}} $level]
if {[info exists ::env(ECO_PLACE_OPTIONS)]} {
  set eco_place_options $::env(ECO_PLACE_OPTIONS)
}
exec python3 scripts/eco_place.py --netlist $place_netlist --out $placement_file {*}$eco_place_options >@ stdout 2>@ stderr

# Copy the gates and place every new cell
set handle [open $placement_file]
set clones 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    clone {
      lassign $fields - name clone_name
      set gate [$block findInst $name]
      if {$gate eq "NULL"} {
        error "eco bist: no gate $name to copy"
      }
      set clone [odb::dbInst_create $block [$gate getMaster] $clone_name]
      set clone_net [odb::dbNet_create $block "${clone_name}_net"]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
          [$clone findITerm $pin] connect $clone_net
        } else {
          [$clone findITerm $pin] connect $net
          dict set touched [$net getName] 1
        }
      }
      foreach {load_name load_pin} [lrange $fields 3 end] {
        set load [$block findInst $load_name]
        if {$load eq "NULL"} {
          error "eco bist: no load $load_name of $name"
        }
        set iterm [$load findITerm $load_pin]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $clone_net
      }
      dict set touched [$clone_net getName] 1
      lappend new_cells $clone
      incr clones
    }
    place {
      lassign $fields - name x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco bist: no new cell $name to place"
      }
      $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $inst setPlacementStatus PLACED
    }
    default {
      error "eco bist: unknown line in $placement_file: $line"
    }
  }
}
close $handle
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ni {PLACED}} {
    error "eco bist: [$inst getName] has no place in $placement_file"
  }
}
puts "eco bist: $clones gates copied"

# Legalize the new cells alone
# Every other cell is locked while the placer runs, and placed again after.
proc lock_release_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::cell_before([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_release_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc place_new_cells {block} {
  set locked [lock_release_cells $block]
  detailed_placement
  unlock_release_cells $locked
  check_placement
}
place_new_cells $block

# Clock each new register from the nearest leaf of its clock
# The candidates are the clock nets of the controller's registers of that
# clock, and the one whose buffer stands nearest wins, which keeps the new
# clock wire short.
foreach entry $added inst [lrange $new_cells 0 [expr {[llength $added] - 1}]] {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach sibling [split [lindex $entry 3] " "] {
    set other [$block findInst [db_name $sibling]]
    if {$other eq "NULL"} {
      error "eco bist: no register $sibling to take the clock from"
    }
    set clock [[$other findITerm CLK] getNet]
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco bist: no clock buffer found for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
}
global_connect

# Keep margins in the repair of the new cells
# New cells are repaired on placement estimates before they are routed, so
# hold is padded to 5 ps and a fifth of each slew and load limit is kept in
# hand: with none, 16 inputs of the partition's new cells reached 338 ps of
# 320 once routed. Only the new cells' nets are repaired, so the margin
# leaves release 1.0's layout as it is.
set eco_bist_hold_margin 5
set eco_bist_slew_margin 20

# Keep setup margin in both repairs
# The wires that the routed repair takes up are routed again afterwards, and
# with no margin the top's new write data paths ended 1.5 ps from the limit.
set eco_bist_setup_margin 20

# Repair slew, setup and hold on the new cells alone
# Every other cell and every net that meets no new cell is held, so that the
# repair cannot reach into release 1.0's logic, and the other cells stay
# locked, since the repair's own legalizing moved one of them a site.
read_timing_setup $level $platform_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set free_nets [$net getName] 1
    }
  }
}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
report_stage_timing $build_dir eco_bist_placed
set locked [lock_release_cells $block]
repair_design -slew_margin $eco_bist_slew_margin -cap_margin $eco_bist_slew_margin
repair_timing -setup -setup_margin $eco_bist_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_bist_hold_margin -max_buffer_percent 0.2 -warn_on_max_buffer_count
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
unlock_release_cells $locked
check_placement

# Count the cells that the change added, removed and resized
set resized 0
set moved 0
set cells_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    incr cells_added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    continue
  }
  lassign $cell_before($name) master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco bist: $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient], [$inst getPlacementStatus]"
  }
  if {[[$inst getMaster] getName] ne $master || [lrange [$inst getLocation] 0 1] ne [list $x $y]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
puts "eco bist: $cells_added cells added, $removed removed, $resized resized, $moved of release 1.0's cells moved"
if {$moved > 0} {
  error "eco bist: placement moved $moved of release 1.0's cells"
}

# Take up the wires of every net whose pins changed, and route them
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco bist: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $build_dir/eco_bist_congestion.rpt

# Stop here to judge a placement of the change (ECO_BIST_STOP=groute)
if {[info exists ::env(ECO_BIST_STOP)] && $::env(ECO_BIST_STOP) eq "groute"} {
  save_stage $build_dir eco_bist_groute
  puts "eco bist: stopped after global routing"
  exit 0
}

# Route the changed nets
# When a call clears less than half of the violations left, the wires of
# the nets named in them are taken up too and routed again: in the first
# trial 14 shorts beside a line bank's pins stayed through two calls.
proc count_violations {report} {
  if {![file exists $report]} {
    error "eco bist: the router wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
proc violation_nets {report} {
  set handle [open $report]
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set names $name 1
  }
  close $handle
  return [dict keys $names]
}
proc route_changed_nets {report} {
  global block touched min_routing_layer max_routing_layer
  set violations -1
  for {set call 1} {$call <= 5} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    set before $violations
    set violations [count_violations $report]
    puts "eco bist: routing call $call, $violations violations left"
    if {$violations == 0} {
      break
    }
    if {$call < 5 && $before >= 0 && 2 * $violations > $before} {
      set names [violation_nets $report]
      foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set touched $name 1
        }
      }
      puts "eco bist: wires of [llength $names] nets in violations taken up"
    }
  }
  return $violations
}
set report $build_dir/eco_bist_drc.rpt
set violations [route_changed_nets $report]
if {$violations > 0} {
  puts "eco bist: $violations routing violations left, in $report; the layout is written for diagnosis and the stage fails"
}

# Repair the new cells' nets on the routed wires
# Routed wires detour round full tracks that the placement estimate did not
# see: bist_wdata[8]'s new net reached 525 ps of slew, and three bist_wdata
# ends missed setup by up to 20 ps. Release 1.0's cells and nets are held as
# in the placement repair, and only nets whose pins or cells changed are
# routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
# List the nets that break a slew or load limit, with a pin of each
proc limit_miss_nets {report} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -violators > $report
  set found {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
    if {$slash < 0 || $inst eq "NULL"} {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL"} {
        error "eco bist: limit report names $name, which is neither pin nor port"
      }
      set net [$bterm getNet]
    } else {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco bist: limit report names $name, which is no pin"
      }
      set net [$iterm getNet]
    }
    if {![dict exists $found [$net getName]]} {
      dict set found [$net getName] $name
    }
  }
  close $handle
  return $found
}

# Extract the routed wires and time them
proc time_routed {build_dir level platform_dir} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_bist_routed.spef
  read_spef -corner slow $build_dir/eco_bist_routed.spef
  read_spef -corner fast $build_dir/eco_bist_routed.spef
  read_timing_setup $level $platform_dir
  set_propagated_clock [all_clocks]
}

if {$violations == 0} {
  # Time the routed wires
  time_routed $build_dir $level $platform_dir
  report_stage_timing $build_dir eco_bist_routed

  # Note each net's pins and each cell's master and place
  array set pins_before {}
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
  array set place_before {}
  foreach inst [$block getInsts] {
    set place_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Hold every cell and net of release 1.0
  set free_nets {}
  set new_names {}
  foreach inst [$block getInsts] {
    if {[info exists cell_before([$inst getName])]} {
      continue
    }
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "eco bist: [dict size $new_names] new cells and [dict size $free_nets] nets free for the routed repair"

  # Find the new nets that break a slew or load limit
  # Only these are repaired for slew and load. With the margin on every new
  # net, 44 cells were resized, the router then took up 590 nets, release
  # 1.0's too, and one of those reached 417 ps.
  # A net of release 1.0 that the router moved for a neighbour can come back
  # on a detour: at the top one such two-pin net grew from 43 to 132 um and
  # broke the slew limit. Its cells stay, and its wire is routed again.
  set detoured_nets {}
  set limit_nets {}
  foreach {name pin} [limit_miss_nets $build_dir/eco_bist_routed_limits.rpt] {
    if {![dict exists $free_nets $name]} {
      puts "eco bist: $name of release 1.0 breaks a limit at $pin and is routed again"
      dict set detoured_nets $name 1
    } else {
      dict set limit_nets $name 1
    }
  }
  puts "eco bist: [dict size $limit_nets] new nets break a slew or load limit"
  set other_new_nets {}
  foreach name [dict keys $free_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $limit_nets $name]} {
      $net setDoNotTouch 1
      lappend other_new_nets $net
    }
  }

  # Repair slew, load and setup
  # Hold is left as the placement repair made it: here its padding put a
  # buffer into a scan input of release 1.0, and routed hold met with 10 ps.
  global_route -start_incremental
  set locked [lock_release_cells $block]
  repair_design -slew_margin $eco_bist_slew_margin -cap_margin $eco_bist_slew_margin
  foreach net $other_new_nets {
    $net setDoNotTouch 0
  }
  repair_timing -setup -setup_margin $eco_bist_setup_margin -skip_pin_swap
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Legalize the new cells alone
  detailed_placement
  unlock_release_cells $locked
  check_placement

  # Stop if a cell of release 1.0 changed
  set changed_nets {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[info exists cell_before($name)] && $cell_before($name) ne $now} {
      incr moved
      puts "eco bist: $name changed from $cell_before($name) to $now in the routed repair"
    }
    if {![info exists place_before($name)] || $place_before($name) ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed_nets [$net getName] 1
        }
      }
    }
  }
  if {$moved > 0} {
    error "eco bist: the routed repair changed $moved of release 1.0's cells"
  }

  # Take up the wires of every net whose pins changed or that took a detour
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
      dict set changed_nets $name 1
    }
  }
  foreach name [dict keys $detoured_nets] {
    dict set changed_nets $name 1
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name 1
  }
  puts "eco bist: [dict size $changed_nets] nets to route again after the routed repair"
  global_route -end_incremental -congestion_report_file $build_dir/eco_bist_repair_congestion.rpt
  set report $build_dir/eco_bist_repair_drc.rpt
  set violations [route_changed_nets $report]
  if {$violations > 0} {
    puts "eco bist: $violations routing violations left after the routed repair, in $report; the stage fails"
  }

  # Route again every net that the last call left on a detour
  # Taking one detour up can push another net of release 1.0 that was near
  # its slew limit onto one, so this goes round up to three times.
  for {set round 1} {$round <= 3 && $violations == 0} {incr round} {
    time_routed $build_dir $level $platform_dir
    set misses [limit_miss_nets $build_dir/eco_bist_detour_limits_$round.rpt]
    puts "eco bist: detour round $round, [dict size $misses] nets break a slew or load limit"
    if {[dict size $misses] == 0} {
      break
    }
    global_route -start_incremental
    dict for {name pin} $misses {
      puts "eco bist: $name breaks a limit at $pin and is routed again"
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched $name 1
    }
    global_route -end_incremental
    set report $build_dir/eco_bist_detour_drc_$round.rpt
    set violations [route_changed_nets $report]
  }
} else {
  puts "eco bist: the routed repair is skipped, since routing left violations"
}
filler_placement $fill_cells
global_connect
check_placement

# Count the change's cells against release 1.0
set final_added 0
set final_resized 0
set final_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set final_names $name 1
  if {![info exists cell_before($name)]} {
    incr final_added
  } elseif {[[$inst getMaster] getName] ne [lindex $cell_before($name) 0]} {
    incr final_resized
  }
}
set final_removed 0
foreach name [array names cell_before] {
  if {![dict exists $final_names $name] && ![regexp {^(FILLER|DECAP)} [lindex $cell_before($name) 0]]} {
    incr final_removed
  }
}
puts "eco bist: in all $final_added cells added, $final_removed removed and $final_resized resized"

# Count the rerouted nets
set rerouted 0
set others 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists wire_before($name)] || $wire_before($name) ne [wire_print $net]} {
    incr rerouted
    if {![dict exists $touched $name]} {
      incr others
      if {$others <= 10} {
        puts "eco bist: the router also moved $name"
      }
    }
  }
}
puts "eco bist: $rerouted nets rerouted, $others of them untouched by the change"

# List what the frozen check may find changed
# The sign-off configuration includes this list. The removed gates have the
# synthesized names of release 1.0, which no pattern tells from the rest.
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# Generated by flow/eco_bist.tcl: cells and nets that the memory test change touches"
puts $handle "\[frozen\]"
puts $handle "except = \["
puts $handle "  # the controller's changed and added registers, the gates of their new cones and their nets"
puts $handle "  \"$scope*\","
puts $handle "  # the gates of the changed registers' old cones, which nothing reads any more"
foreach name [lsort $removed_names] {
  puts $handle "  \"[string map [list \\ \\\\ \" \\\"] $name]\","
}
puts $handle "\]"
close $handle
puts "eco bist: [expr {[llength $removed_names] + 1}] entries for the frozen check in $build_dir/frozen_except.toml"

# Count the top's wires over the partitions
if {[info exists chan_master]} {
  report_over_partitions $build_dir $chan_master flow/eco_bist.tcl
}

# Write the layout, netlist, parasitics and timing
save_stage $build_dir final
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_timing_setup $level $platform_dir
set_propagated_clock [all_clocks]
write_sdc $build_dir/final.sdc
report_stage_timing $build_dir final
set limits $build_dir/final_limits.rpt
set limit_misses [dict size [limit_miss_nets $limits]]
puts "eco bist: $limit_misses nets with slew or load misses in $limits"
report_clock_arrival $build_dir final clk
report_clock_arrival $build_dir final ring_clk
if {[info exists chan_master]} {
  report_hierarchy_skew $build_dir final $::env(CHAN_DIR) $chan_master
}
if {$violations > 0} {
  error "eco bist: $violations routing violations left, in $report"
}
if {$limit_misses > 0} {
  error "eco bist: $limit_misses nets with slew or load misses left, in $limits"
}
