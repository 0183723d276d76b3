# Layout stage set-up

set level $::env(FLOW_LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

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

# Fence the neighbour bus's buffers with its registers
# Repairs put buffers on the bus's hops wherever there is room, and a buffer
# beside the corridor pulls its hop over a partition outside it. Each buffer
# on a hop joins the nearest bus fence with room before legalizing, a fence
# being full at 60% of its area. Buffers that find no room stay free.
proc fence_bus_buffers {block} {
  set fences {}
  foreach name {bus_entry bus_spine bus_exit} {
    set region [$block findRegion $name]
    set group [$block findGroup $name]
    if {$region eq "NULL" || $group eq "NULL"} {
      error "bus fence $name is missing"
    }
    set room 0.0
    foreach area [$region getBoundaries] {
      set room [expr {$room + 0.6 * [$area getDX] * double([$area getDY])}]
    }
    foreach member [$group getInsts] {
      set room [expr {$room - [[$member getMaster] getWidth] * double([[$member getMaster] getHeight])}]
    }
    lappend fences [list $group [$region getBoundaries]]
    dict set rooms $group $room
  }
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match u_nbr_pass.entry* [$inst getName]] || [string match u_nbr_pass.spine* [$inst getName]]} {
      lappend pending [[$inst findITerm QN] getNet]
    }
  }
  set seen {}
  set fenced 0
  set left 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] eq "OUTPUT" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend pending [[$inst findITerm Y] getNet]
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set size [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
      foreach fence $fences {
        lassign $fence group areas
        if {[dict get $rooms $group] < $size} {
          continue
        }
        foreach area $areas {
          set dx [expr {max(0, max([$area xMin] - $x, $x - [$area xMax]))}]
          set dy [expr {max(0, max([$area yMin] - $y, $y - [$area yMax]))}]
          if {$nearest eq "" || $dx + $dy < [lindex $nearest 0]} {
            set nearest [list [expr {$dx + $dy}] $group]
          }
        }
      }
      if {$nearest eq ""} {
        incr left
        continue
      }
      [lindex $nearest 1] addInst $inst
      dict set rooms [lindex $nearest 1] [expr {[dict get $rooms [lindex $nearest 1]] - $size}]
      incr fenced
    }
  }
  puts "bus fence: $fenced buffers on the neighbour bus's hops joined its fences, $left found no room"
}
