# Layout stage set-up

set level $::env(FLOW_LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

# Read the router's hooks, which map a few jobs to its own commands
if {![info exists ::env(PNR_HOOKS)]} {
  error "PNR_HOOKS names no file of router hooks"
}
source $::env(PNR_HOOKS)

# Read technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
# Read the slow and fast corners for repair after the clock tree
# ASAP7 has one set of wire values, so both corners take the same.
if {[info exists ::env(FLOW_CORNERS)]} {
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  foreach lib $macro_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_macro_libs {
    read_liberty -corner fast $lib
  }
} else {
  # Read the slow corner, or that of the view being written
  set corner_libs $::env(LIBS_SLOW)
  if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "typical"} {
    set corner_libs $::env(LIBS_TYPICAL)
  }
  if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) eq "fast"} {
    set corner_libs $::env(LIBS_FAST)
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Bar cells without a scan twin, scan cells and tiny drives
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Buffer that the flow puts at a port by hand
set port_buffer BUFx2_ASAP7_75t_L

# Round a length in microns up or down to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Read constraints and wire values
proc read_timing_setup {level platform_dir} {
  set ::env(SIGNOFF_MODE) flow
  read_sdc constraints/$level.sdc
  source $platform_dir/setRC.tcl
}

# Save a stage's database and DEF
proc save_stage {build_dir stage} {
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "$stage: wrote $build_dir/$stage.odb and $build_dir/$stage.def"
}

# Let hold repair pad the scan branches of the bus hops
# A hop's wire is kept from repair, but its register's output also feeds
# the next register's scan input close by, which hold repair pads at that
# pin. The hop wires are let go for hold repair alone and kept again after.
proc release_bus_hops {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match u_nbr_pass.entry* [$inst getName]] && ![string match u_nbr_pass.spine* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  return $nets
}
proc hold_bus_hops {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Keep each neighbour bus hop straight
# A hop's pins all stand within the corridor's x range, but the routers
# took some hops round the corridor's crowded ends and over the partitions
# beside it. Each hop wire may be only a little longer than the span of its
# pins, which leaves no room for a detour out of the corridor.
proc keep_bus_hops_straight {block slack} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_nbr_pass.entry* [$inst getName]] && ![string match u_nbr_pass.spine* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {![$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    limit_net_length [$net getName] [format %.1f [expr {$span + $slack}]]
    incr count
  }
  if {$count == 0} {
    error "bus hops: no hop wire to keep straight"
  }
  puts "bus hops: $count hop wires held within $slack um of their pins' span"
}

# Place the neighbour bus registers in bit order
# Placement packed the spine registers against their fence's east edge, so
# the hops to the exit registers filled the corridor's east third and ran
# down beside it over the partition. Each bit's three registers stand in
# bit order across the corridor instead, at the x of its pins, in as many
# rows from the foot of their fence as keep a row's registers apart. The
# rows above them hold the hops' far inverters (drive_bus_hops), each at
# the x of the register that it feeds.
proc order_bus_registers {block corridor_x inset hop_master} {
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_nbr_pass\.(entry|spine|bus_out)\\\[([0-9]+)\\\]} [$inst getName] -> stage bit]} {
      dict set registers $stage $bit $inst
    }
  }
  set bits [dict size [dict get $registers entry]]
  lassign $corridor_x x0 x1
  set x0 [expr {$x0 + $inset}]
  set x1 [expr {$x1 - $inset}]
  set pitch [expr {($x1 - $x0) / $bits}]
  set inverter_width [ord::dbu_to_microns [[[ord::get_db] findMaster INVx2_ASAP7_75t_L] getWidth]]
  set inverter_rows [expr {int(ceil($inverter_width / $pitch)) + 1}]
  set ::bus_inverter_slots {}
  dict for {stage by_bit} $registers {
    if {[dict size $by_bit] != $bits} {
      error "bus order: $stage has [dict size $by_bit] registers, not $bits"
    }
    set master [[dict get $by_bit 0] getMaster]
    if {$stage ne "bus_out"} {
      set master [[ord::get_db] findMaster $hop_master]
    }
    set rows [expr {int(ceil([ord::dbu_to_microns [$master getWidth]] / $pitch)) + 1}]
    set region [[[dict get $by_bit 0] getGroup] getRegion]
    set box [lindex [$region getBoundaries] 0]
    set fence_rows {}
    foreach y [lsort -integer [dict keys $row_orient]] {
      if {$y >= [$box yMin] && $y + $row_height <= [$box yMax]} {
        lappend fence_rows $y
      }
    }
    if {$rows + $inverter_rows > [llength $fence_rows]} {
      error "bus order: [$region getName] has [llength $fence_rows] rows for $rows of registers and $inverter_rows of inverters"
    }
    dict for {bit inst} $by_bit {
      set x [expr {$x0 + $pitch * ($bit + 0.5)}]
      set y [lindex $fence_rows [expr {$bit % $rows}]]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {round($x * $units - [$master getWidth] / 2.0)}] $y
      $inst setPlacementStatus PLACED
      set y [lindex $fence_rows [expr {$rows + $bit % $inverter_rows}]]
      dict set ::bus_inverter_slots [$inst getName] [list [expr {round($x * $units - [[[ord::get_db] findMaster INVx2_ASAP7_75t_L] getWidth] / 2.0)}] $y [dict get $row_orient $y]]
    }
    puts "bus order: $bits $stage registers in bit order on [llength $fence_rows] rows of [$region getName], $rows of them for registers"
  }
}

# Drive each neighbour bus hop from its register alone
# Repairs put up to six buffers on a hop of some 130 um, and a buffer that
# joins a fence other than its hop's, or stands beside one, pulls the hop's
# wire over a partition outside the corridor, and each extra crossing takes
# another of the corridor's M7 tracks. Each hop is one wire instead: every
# buffer on it is removed, its register takes the strongest scan flop, whose
# output may load 184 fF against the 46 fF of the smallest, and the inverter
# at its far end joins the fence of the register that it feeds, in the
# slot that order_bus_registers left it. The hop's wire is then kept from
# later repairs; the inverter's own short net is not.
proc drive_bus_hops {block hop_master} {
  set master [[ord::get_db] findMaster $hop_master]
  if {$master eq "NULL"} {
    error "bus hops: no cell $hop_master"
  }
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match u_nbr_pass.entry* [$inst getName]] || [string match u_nbr_pass.spine* [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] == 0} {
    error "bus hops: no bus register found"
  }

  # Take every buffer off the hops, before and behind their inverters
  set buffers {}
  foreach root $roots {
    set pending [list [[$root findITerm QN] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] eq "OUTPUT"} {
          continue
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  set buffers [lsort -unique $buffers]
  if {[llength $buffers] > 0} {
    remove_buffers [get_cells $buffers]
  }

  # Size the registers and gather each hop's far end into its fence
  # A hop ends at a register of another fence, or at an inverter that feeds
  # one; such an inverter joins that fence, wherever placement put it.
  set hops 0
  set moved 0
  foreach root $roots {
    $root swapMaster $master
    set net [[$root findITerm QN] getNet]
    set home [$root getGroup]
    set hop 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] eq "OUTPUT" || $inst eq $root} {
        continue
      }
      set group [$inst getGroup]
      if {![regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
        if {$group ne "NULL" && $group ne $home} {
          set hop 1
        }
        continue
      }
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        set far_group [[$next getInst] getGroup]
        if {[$next getIoType] ne "OUTPUT" && $far_group ne "NULL" && $far_group ne $home} {
          set hop 1
          if {$group eq "NULL"} {
            # Setup repair at placement made a few of these clock inverters
            if {[string match CKINV* [[$inst getMaster] getName]]} {
              $inst swapMaster $inverter
            }
            $far_group addInst $inst
            incr moved
          }
          set far_name [[$next getInst] getName]
          if {[info exists ::bus_inverter_slots] && [dict exists $::bus_inverter_slots $far_name]} {
            lassign [dict get $::bus_inverter_slots $far_name] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
          }
          break
        }
      }
    }
    if {$hop} {
      $net setDoNotTouch 1
      incr hops
    }
  }
  if {$hops == 0} {
    error "bus hops: no hop reaches a far register"
  }
  puts "bus hops: [llength $buffers] buffers removed, [llength $roots] registers sized to $hop_master, $moved inverters fenced at their far end, $hops hop wires kept from repair"
}

# List the top's signal wires over the partitions
# Each piece is a partition, a layer, a net and the wire's length over that
# partition in database units.
proc over_partition_wires {block partitions} {
  set pieces {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      dict for {name box} $partitions {
        set x0 [expr {max([$shape xMin], [$box xMin])}]
        set x1 [expr {min([$shape xMax], [$box xMax])}]
        set y0 [expr {max([$shape yMin], [$box yMin])}]
        set y1 [expr {min([$shape yMax], [$box yMax])}]
        if {$x1 <= $x0 || $y1 <= $y0} {
          continue
        }
        lappend pieces [list $name [[$shape getTechLayer] getName] [$net getName] [expr {max($x1 - $x0, $y1 - $y0)}]]
      }
    }
  }
  return $pieces
}

# Write each net's length over the partitions by layer, for the coupling bound
proc write_over_partition_nets {path net_lengths units} {
  set handle [open $path w]
  puts $handle "# Generated by flow/final.tcl or flow/eco.tcl: length of each top net over the partitions by layer"
  puts $handle "# net\tlayer\tlength_um"
  dict for {key length} $net_lengths {
    puts $handle [format "%s\t%s\t%.3f" {*}$key [expr {$length / double($units)}]]
  }
  close $handle
}
