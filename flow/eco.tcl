# Repair stage on the routed layout

source flow/common.tcl
source flow/reports.tcl
read_db $build_dir/route.odb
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

# Time the routed wires
# As at the final stage, the constraints are read on the extracted wires, so
# that the port budgets' reference register is the routed tree's mean. The
# stage goes on while a corner misses setup or hold or a net breaks a limit.
proc time_routed_wires {build_dir level platform_dir stage} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef -corner slow $build_dir/$stage.spef
  read_spef -corner fast $build_dir/$stage.spef
  read_timing_setup $level $platform_dir
  set_propagated_clock [all_clocks]

  # Judge slew and load on the extracted wires alone
  set report $build_dir/${stage}_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report

  # Time the top's wires over the partitions with the coupling bound
  # Neither level's extraction holds the coupling between the top's M6 and
  # M7 and a partition's M5. The flat timing bounds it, as twice the
  # largest such capacitance for setup at SS and less once for hold at FF,
  # and in run 12d a path of some 20 wires over the partitions met setup by
  # 27.6 ps flat and missed it by 36.7 ps with the bound. The repair times
  # the same bound.
  if {[info exists ::chan_master]} {
    set block [ord::get_db_block]
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::chan_master} {
        dict set partitions [$inst getName] [$inst getBBox]
      }
    }
    set net_lengths {}
    foreach piece [over_partition_wires $block $partitions] {
      lassign $piece name layer net length
      dict incr net_lengths "$net $layer" $length
    }
    write_over_partition_nets $build_dir/${stage}_over_partition_nets.txt $net_lengths [$block getDbUnitsPerMicron]
    foreach {corner factor} {slow 2.0 fast -1.0} {
      puts [exec python3 scripts/coupled_spef.py --platform $platform_dir --spef $build_dir/$stage.spef \
        --nets $build_dir/${stage}_over_partition_nets.txt --factor $factor --out $build_dir/${stage}_coupled_$corner.spef]
      read_spef -corner $corner $build_dir/${stage}_coupled_$corner.spef
    }
  }
  report_stage_timing $build_dir $stage
  set misses 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      incr misses
    }
  }
  set handle [open $report]
  if {[regexp {VIOLATED} [read $handle]]} {
    incr misses
  }
  close $handle
  return $misses
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc count_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
# Repair one round and route what it changed
# Find the input ports that meet logic without a buffer or inverter
# Setup repair at placement removes buffers that it finds needless, and in
# run 13a it took the port buffer of rx_l1_valid, so that the port drove a
# gate of the front end directly.
proc bare_input_ports {block} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare $bterm
        break
      }
    }
  }
  return $bare
}

proc repair_round {block build_dir min_routing_layer max_routing_layer fill_cells eco_setup_margin eco_hold_margin limits} {
  # Note each net's pins and each cell's master and place
  array set pins_before {}
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
  array set cell_before {}
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair slew, setup and hold on the extracted wires
  # Legal cells stay where they are unless a new or resized cell needs their
  # sites.
  remove_fillers
  global_route -start_incremental

  # Repair slew and load on the nets that break a limit, and no others
  # repair_design on the whole routed top buffered some 3,000 nets over the
  # partitions against crosstalk, which no limit asks for, so every other net
  # is held while it runs.
  set limit_nets {}
  set handle [open $limits]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "eco: limit report names $name, which is neither pin nor port"
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set limit_nets [get_full_name $net] 1
      }
    }
  }
  close $handle
  puts "eco: [dict size $limit_nets] nets break a slew or load limit"
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $limit_nets [get_full_name $net]]} {
      lappend held $net
    }
  }
  # Nets that the flow keeps from repair stay so
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
    }
  }
  set_dont_touch $held
  repair_design
  unset_dont_touch $held
  foreach net $kept {
    $net setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

  # Buffer each bare input port at its pin, ahead of hold repair
  foreach bterm [bare_input_ports $block] {
    set pin_box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set label [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::port_buffer -location $location \
      -buffer_name ${label}_port_buffer -net_name ${label}_port
    puts "eco: buffered [$bterm getName] at its pin"
  }
  set hops [release_bus_hops [ord::get_db_block]]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 0.2 -warn_on_max_buffer_count

  # Mend the hold ends that the repair left
  # In run 7g the repair changed nothing at three bus registers' scan inputs
  # (RSZ-0064), up to 0.7 ps short; a delay cell in front of each such pin
  # mended them.
  set mended 0
  foreach end [find_timing_paths -path_delay min -group_path_count 50 -slack_max $eco_hold_margin] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      error "eco: output port [get_full_name $pin] misses hold, which a delay cell at a pin cannot mend"
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list $pin] -buffer_cell $::hold_mend_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_mend -net_name hold_mend
    incr mended
  }
  puts "eco: $mended hold ends mended with a delay cell"
  hold_bus_hops $hops
  detailed_placement
  check_placement

  # Take up the wires of every net whose pins changed
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![info exists cell_before($name)] || $cell_before($name) ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

  # Route the changed nets and fill the rows again
  # A second call goes on from the first one's wires, as in the routing stage.
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set violations [count_violations $build_dir/eco_drc.rpt]
  if {$violations > 0} {
    puts "eco: $violations violations left after the first call, routing on"
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    set violations [count_violations $build_dir/eco_drc.rpt]
  }

  # Route on while each call still clears violations
  set calls 2
  while {$violations > 0 && $calls < 5} {
    set before $violations
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    set violations [count_violations $build_dir/eco_drc.rpt]
    incr calls
    puts "eco: call $calls, $violations violations left"
    if {$violations >= $before} {
      break
    }
  }
  puts "eco: $violations violations left, in $build_dir/eco_drc.rpt"
  filler_placement $fill_cells
  global_connect
  check_placement
  return $violations
}

# Repair in rounds until the routed top meets its checks
# Each round that routes clean is saved. A later round that leaves routing
# violations ends the stage with the last clean round's layout, and the
# first round must route clean. Later rounds repair hold to a small margin,
# which covers the last picoseconds between the repair's wires and the
# extracted ones.
set hold_margin $eco_hold_margin
for {set round 1} {$round <= 3} {incr round} {
  set misses [time_routed_wires $build_dir $level $platform_dir eco_round$round]
  set bare [llength [bare_input_ports $block]]
  if {$misses == 0 && $bare == 0} {
    break
  }
  puts "eco: $bare input ports without a buffer"
  puts "eco: round $round repairs"
  set violations [repair_round $block $build_dir $min_routing_layer $max_routing_layer $fill_cells $eco_setup_margin $hold_margin \
    $build_dir/eco_round${round}_limits.rpt]
  if {$violations > 0 && $round == 1} {
    error "eco: $violations routing violations left after the first round"
  }
  if {$violations > 0} {
    puts "eco: round $round left $violations routing violations, so the layout of round [expr {$round - 1}] stands"
    exit
  }
  save_stage $build_dir eco
  set hold_margin $eco_late_hold_margin
}
if {$misses == 0} {
  save_stage $build_dir eco
} else {
  puts "eco: the third round's repairs are timed at the final stage"
}
