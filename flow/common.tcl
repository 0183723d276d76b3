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

# Bar cells without a scan twin, scan cells and tiny drives
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Round a length in microns up or down to a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Read constraints and wire values
proc read_timing_setup {level platform_dir} {
  set ::env(SIGNOFF_MODE) func
  read_sdc constraints/$level.sdc
  source $platform_dir/setRC.tcl
}

# Save a stage's database and DEF
proc save_stage {build_dir stage} {
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  puts "$stage: wrote $build_dir/$stage.odb and $build_dir/$stage.def"
}
