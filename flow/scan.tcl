# Scan stitching stage

source flow/common.tcl
read_db $build_dir/place.odb
read_timing_setup $level $platform_dir
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Find the driving pin of a net, or its input port
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB)} $master_name]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Trace a clock pin back through buffers and clock gates to its port
# A falling-edge scan flop gets a domain of its own, since it cannot share
# a chain with rising-edge flops without a lockup latch.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      set domain [$driver getName]
      if {[string match SDFL* [[$inst getMaster] getName]] != $inverted} {
        append domain _fall
      }
      return $domain
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $master_name]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the flop behind a data pin, through buffers and inverters
proc data_source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      return ""
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[is_flop $master_name]} {
      return $source
    }
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Remove a tie cell or buffer whose output drives nothing, and those behind it
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set upstream NULL
    if {[is_buffer $master_name]} {
      set upstream [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master_name]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Find the net that a port's source reaches, past an input buffer
proc port_input_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${port}_scan]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drive an output port from a chain's last net
# The port's tie cell, and any buffer left without a load, are removed.
proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set sink $bterm
  set old_net [$bterm getNet]
  while {$old_net ne "NULL"} {
    set driver [net_driver $old_net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      break
    }
    if {![is_buffer $master_name]} {
      error "scan: $port is driven by [$inst getName] ($master_name), not by a tie cell"
    }
    set sink [$inst findITerm A]
    set old_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
}

# Order cells along a chain by location
# The cells are halved at their median x; the chain climbs the west half in
# bands of rows, snaking, and comes down the east half, so that it starts
# and ends near the south edge, where the scan pins are.
proc chain_order {cells band} {
  set by_x [lsort -real -index 1 $cells]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach cell $side {
      dict lappend bands [expr {int([lindex $cell 2] / $band)}] $cell
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return [lmap cell $order {lindex $cell 0}]
}

# Cut cells sorted by x into runs of the given lengths
proc cut_by_x {cells lengths} {
  set by_x [lsort -real -index 1 $cells]
  set runs {}
  set start 0
  foreach length $lengths {
    lappend runs [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $runs
}

# Share cells among chains so that the totals come out even
# Each chain already holds a fixed number of partition flops; the level's own
# flops fill the shorter chains first.
proc even_shares {count fixed} {
  set open {}
  for {set index 0} {$index < [llength $fixed]} {incr index} {
    lappend open $index
  }
  while {1} {
    set total $count
    foreach index $open {
      incr total [lindex $fixed $index]
    }
    set level [expr {double($total) / [llength $open]}]
    set kept {}
    foreach index $open {
      if {[lindex $fixed $index] < $level} {
        lappend kept $index
      }
    }
    if {[llength $kept] == [llength $open]} {
      break
    }
    set open $kept
  }
  set shares [lrepeat [llength $fixed] 0]
  set given 0
  foreach index $open {
    set share [expr {int(floor($level - [lindex $fixed $index]))}]
    lset shares $index $share
    incr given $share
  }
  foreach index $open {
    if {$given >= $count} {
      break
    }
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr given
  }
  return $shares
}

# Sort scan flops into clock domains
puts "scan: sorting flops of $level into clock domains"
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      error "scan: [$inst getName] has a clock that no port drives"
    }
    dict set domain_of [$inst getName] $domain
    lappend flops $inst
  } elseif {[is_flop $master_name] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict set domain_of [$inst getName] [clock_domain $inst]
  }
}

# Take synchronisers' first stages out of the chains
# A flop whose data comes straight from a flop of another domain is the first stage of
# a synchroniser. It goes back to a plain flop, so that its input stays the
# one foreign signal and its output feeds only the second stage.
set restored 0
set chain_flops {}
foreach inst $flops {
  set name [$inst getName]
  set source [data_source_flop [$inst findITerm D]]
  if {$source eq "" || [dict get $domain_of [$source getName]] eq [dict get $domain_of $name]} {
    lappend chain_flops $inst
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    error "scan: cannot read $master_name"
  }
  set plain [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_$vt]
  if {$plain eq "NULL"} {
    set plain [$db findMaster DFF${edge}QNx1_ASAP7_75t_$vt]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  puts "scan: $name is a synchroniser's first stage, made a plain flop again"
  incr restored
}

# Order the neighbour bus registers before the chains follow their places
if {[info exists corridor_x]} {
  order_bus_registers $block $corridor_x $bus_order_inset $bus_hop_master
}

# Note each chain flop's place
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set by_domain {}
foreach inst $chain_flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  dict lappend by_domain [dict get $domain_of [$inst getName]] [list [$inst getName] $x $y]
}
dict for {domain cells} $by_domain {
  puts "scan: [llength $cells] chain flops on $domain"
}

# Read the partitions' chains
# Each partition chain is listed with its pins, clock and length, from the
# partition's own chain file.
set partition_chains {}
if {[info exists scan_chain_plan]} {
  set chain_file $::env(CHAN_DIR)/scan_chains.tsv
  if {![file exists $chain_file]} {
    error "scan: $chain_file is missing; stitch the partition first"
  }
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      chain {
        lappend partition_chains [lrange $fields 1 5]
      }
      flop {
        dict lappend partition_flops [lindex $fields 1] [lindex $fields 4]
      }
    }
  }
  close $handle
  set chain_plan $scan_chain_plan
} else {
  set chain_plan [lmap clock $scan_chain_clocks {list $clock}]
}

# Plan each chain: its clock, partition chains and count of own flops
set chains {}
set index 0
foreach entry $chain_plan {
  set clock [lindex $entry 0]
  set segments {}
  set fixed 0
  foreach partition [lrange $entry 1 end] {
    foreach chain $partition_chains {
      lassign $chain chain_index pin_in pin_out chain_clock length
      if {$chain_clock eq $clock} {
        lappend segments [list $partition $chain_index $pin_in $pin_out $length]
        incr fixed $length
      }
    }
  }
  dict set chains $index [dict create clock $clock segments $segments fixed $fixed]
  incr index
}
foreach domain [dict keys $by_domain] {
  set found 0
  dict for {index chain} $chains {
    if {[dict get $chain clock] eq $domain} {
      set found 1
    }
  }
  if {!$found} {
    error "scan: no chain is planned for the flops on $domain"
  }
}

# Share each domain's flops among its chains and order them
dict for {domain cells} $by_domain {
  set members {}
  set fixed {}
  dict for {index chain} $chains {
    if {[dict get $chain clock] eq $domain} {
      lappend members $index
      lappend fixed [dict get $chain fixed]
    }
  }
  set shares [even_shares [llength $cells] $fixed]
  foreach index $members run [cut_by_x $cells $shares] {
    dict set chains $index own [chain_order $run $band]
  }
}

# Stitch each chain
# SDFH has only QN, so every flop passes on the complement of what it holds.
# The parity of a position says whether its flop holds the complement of the
# bit that entered the chain's scan_in.
set map_lines {}
set flop_lines {}
dict for {index chain} $chains {
  set port_in scan_in\[$index\]
  set port_out scan_out\[$index\]
  set net [port_input_net $block $port_in]
  set position 0
  set own {}
  if {[dict exists $chain own]} {
    set own [dict get $chain own]
  }
  foreach name $own {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
      $output connect $net
    }
    lappend flop_lines [list flop $index $position - [string map {\\ {}} $name] [expr {$position % 2}]]
    incr position
  }
  lappend map_lines [list segment $index - [llength $own]]

  # Pass the partition chains in plan order
  foreach segment [dict get $chain segments] {
    lassign $segment partition chain_index pin_in pin_out length
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "scan: no partition $partition"
    }
    set input [$inst findITerm $pin_in]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL"} {
      remove_dead_driver $tie_net
    }
    set output [$inst findITerm $pin_out]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "scan: $partition/$pin_out already drives a load"
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${partition}_${pin_out}_scan]
      $output connect $net
    }
    set offset $position
    foreach name [dict get $partition_flops $chain_index] {
      lappend flop_lines [list flop $index $position $partition $name [expr {$position % 2}]]
      incr position
    }
    if {$position - $offset != $length} {
      error "scan: $partition chain $chain_index lists [expr {$position - $offset}] flops, not $length"
    }
    lappend map_lines [list segment $index $partition $length $pin_in $pin_out]
  }

  drive_port $block $port_out $net
  lappend map_lines [list chain $index $port_in $port_out [dict get $chain clock] $position [expr {$position % 2}]]
  puts "scan: chain $index on [dict get $chain clock], $port_in to $port_out, $position flops"
}

# Write the chain file
set handle [open $build_dir/scan_chains.tsv w]
puts $handle "# Generated by flow/scan.tcl from the first placement of $level: chains, segments and flops in shift order"
puts $handle "# chain\tindex\tscan_in\tscan_out\tclock\tlength\toutput_parity"
puts $handle "# segment\tchain\tpartition\tlength\tpartition_scan_in\tpartition_scan_out"
puts $handle "# flop\tchain\tposition\tpartition\tinstance\tparity"
foreach line [lsort -index 0 $map_lines] {
  puts $handle [join $line "\t"]
}
foreach line $flop_lines {
  puts $handle [join $line "\t"]
}
close $handle
puts "scan: $restored first stages kept out, chains in $build_dir/scan_chains.tsv"

# Buffer each scan input at its port
# The ports had no loads when the ports were buffered at placement, so each
# gets its buffer now, next to the pin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location \
    -buffer_name ${label}_port_buffer -net_name ${label}_port
  puts "scan: buffered $name at its pin"
}

# Buffer the chains and the enable, then legalize
estimate_parasitics -placement
repair_design
if {[info exists corridor_x]} {
  drive_bus_hops [ord::get_db_block] $bus_hop_master

  # Pass the chain on from a bus register through a buffer at its side
  # Where the chain's next flop is no bus register, the hop's wire also
  # branched to that flop's scan input. In run 12b the router laid the hop
  # of spine bit 0 just west of the corridor over the partition for such a
  # branch, and in run 12d a chain ran from an entry register in the north
  # strip to a front end's flop in the spine, west of the corridor. The
  # buffer takes the branch, so the hop wire joins only bus registers and
  # its far end, and the branch is a scan wire of its own.
  set tap_master [[ord::get_db] findMaster $port_buffer]
  lassign $corridor_x corridor_west corridor_east
  set taps 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_nbr_pass\.(entry|spine)} [$inst getName]]} {
      continue
    }
    set hop [[$inst findITerm QN] getNet]
    set held [$hop isDoNotTouch]
    $hop setDoNotTouch 0
    foreach load [$hop getITerms] {
      if {[[$load getMTerm] getName] ne "SI" || [string match u_nbr_pass.* [[$load getInst] getName]]} {
        continue
      }
      set name [string map {\\ {} [ _ ] {} . _ $ _} [$inst getName]]_scan_tap
      # Stand the buffer on the corridor's side of its register
      # Beside the register on the edge's side, legalizing pushed one
      # past the corridor's east edge in run 12c.
      set tap [odb::dbInst_create $block $tap_master $name]
      set box [$inst getBBox]
      set tap_x [expr {[$box xMax]}]
      if {[ord::dbu_to_microns [$box xMin]] > ($corridor_west + $corridor_east) / 2.0} {
        set tap_x [expr {[$box xMin] - [$tap_master getWidth]}]
      }
      $tap setLocation $tap_x [$box yMin]
      $tap setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $load disconnect
      $load connect $branch
      [$tap findITerm A] connect $hop
      [$tap findITerm Y] connect $branch
      incr taps
    }
    $hop setDoNotTouch $held
  }
  puts "scan: $taps bus registers pass their chain on through a buffer"
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build_dir scan
write_verilog $build_dir/scan.v
