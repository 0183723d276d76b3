# Workload power by instance

# Take the run's settings
foreach name {POWER_RUN POWER_TSV PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL power split: environment variable $name is not set"
    exit 1
  }
}
set run_dir $::env(POWER_RUN)
set table_path $::env(POWER_TSV)
set platform_dir $::env(PLATFORM_DIR)

proc fail {message} {
  puts "FAIL power split: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# Read the typical libraries of every threshold voltage
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_[format $group $vt]]
  }
}

# Read the macros' views that the sign-off's power check read
# Those copies give the SRAMs' read data arcs as combinational. With the
# kit's rising_edge arcs the timer drops the activity set on the read data
# pins, and their nets' switching power with it.
set macro_libraries [lsort [glob -nocomplain $run_dir/power/macro*.lib]]
if {[llength $macro_libraries] == 0} {
  fail "no macro views in $run_dir/power"
}
foreach library $macro_libraries {
  puts "reading $library"
  read_liberty $library
}

# Read the routed layout and its typical parasitics
puts "reading $run_dir/layout/final.odb"
read_db [need_file $run_dir/layout/final.odb]
puts "reading $run_dir/parasitics/TT.spef"
if {![read_spef [need_file $run_dir/parasitics/TT.spef]]} {
  fail "parasitics were not read"
}
set_cmd_units -time ns -capacitance pF

# Drive and load the ports as the port budgets do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 0.005 [concat [all_inputs] [all_outputs]]

# Read the workload's activity
# The file sets one array entry for each pin and port, named with dots for
# the hierarchy, as transitions per second and the share of time high.
set activity_path [need_file $run_dir/activity/activity.tcl]
puts "reading activity from $activity_path"
set stream [open $activity_path r]
set entries 0
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr entries
  }
}
close $stream
if {$entries == 0} {
  fail "no activity entries in $activity_path"
}
puts "activity entries $entries"

# Annotate every pin and input port
proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {/ .} [plain $pin]]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[$pin net] ne "NULL" && ![$pin is_pwr_gnd]} {
    incr missing
  }
}
foreach port [all_inputs] {
  set key [plain $port]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
puts "annotated $annotated pins and ports, $missing connected ones without activity"

# Write the design total
set table [open $table_path w]
puts $table "# power split of [[ord::get_db_block] getName] from $run_dir"
puts $table "annotation\t$annotated\t$missing"
report_power -digits 6
puts $table "design\t[join [lrange [sta::design_power [sta::cmd_scene]] 0 3] \t]"

# Write each instance's power and its pins
# A pin row carries its net, so that the classification can follow the
# connections, and the activity that the power was computed with.
puts "writing instance power to $table_path"
set count 0
foreach inst [get_cells *] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table "inst\t$name\t$cell\tnone\t0\t0\t0\t0"
  } else {
    puts $table "inst\t$name\t$cell\tlib\t[join [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 3] \t]"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [plain $net]}]
    lassign [get_property $pin activity] density duty origin
    puts $table "pin\t$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t$net_name\t$density\t$duty\t$origin"
  }
  incr count
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
  puts $table "port\t[string map {\\ {}} [$bterm getName]]\t[$bterm getIoType]\t[$bterm getSigType]\t$net_name"
}
puts "wrote $count instances"

# Write each register's clock pin power
# All pins of the registers but the clock are set still, so that only the
# internal power of the clock pin is left. Each pin keeps its share of time
# high, because the clock pin's power depends on the state.
set registers {}
set still {}
foreach inst [all_registers -cells] {
  if {[get_property $inst is_macro]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set key [string map {/ .} [plain $pin]]
    if {[get_property $pin is_register_clock]} {
      lappend registers $inst [get_property $pin lib_pin_name]
    } elseif {[info exists activity($key)]} {
      lappend still $pin [lindex $activity($key) 1]
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach {inst clock_pin} $registers {
  puts $table "clock_pin\t[plain $inst]\t$clock_pin\t[lindex [sta::instance_power $inst [sta::cmd_scene]] 0]"
}
puts "wrote clock pin power of [expr {[llength $registers] / 2}] registers"
puts $table "end\t$count"
close $table
