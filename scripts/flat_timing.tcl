# Flat timing across the hierarchy

# Take the run's settings
foreach name {FLAT_DIR FLAT_MODE FLAT_CORNER FLAT_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "FAIL flat timing: environment variable $name is not set"
    exit 1
  }
}
set build_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set platform_dir $::env(PLATFORM_DIR)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set path_count 10

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# Pick the corner's cell libraries
# The SRAM views are typical only, so both corners read the same ones.
set lib_dir $platform_dir/lib/NLDM
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { fail "unknown corner $corner" }
}
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

# Read libraries and netlists
foreach library $libraries {
  puts "reading [file tail $library]"
  read_liberty [need_file $library]
}
puts "reading netlists from $build_dir"
read_verilog [need_file $build_dir/frl_chan/final.v]
read_verilog [need_file $build_dir/frl_cluster/final.v]
if {![link_design frl_cluster]} {
  fail "the top does not link"
}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} {
    fail "partition $partition is not in the top netlist"
  }
}
puts "linked frl_cluster with [llength [get_cells -hierarchical *]] instances"

# Read parasitics of each partition copy and of the top
foreach partition $partitions {
  puts "reading partition parasitics into $partition"
  if {![read_spef -path $partition [need_file $build_dir/frl_chan/final.spef]]} {
    fail "parasitics of $partition were not read"
  }
}
# The coupling bound's runs read a copy of the top's parasitics with the
# nets over the partitions loaded
set top_spef $build_dir/frl_cluster/final.spef
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
puts "reading top parasitics from $top_spef"
if {![read_spef [need_file $top_spef]]} {
  fail "top parasitics were not read"
}

# Leave the clock gates' test enable unknown in the shift mode
# The kit's ICG cells pass GCLK's rise only on their unconditional CLK to
# GCLK arc. With SE held at 1, the condition ENA + !ENA*SE of a fall-only
# arc is true, and OpenSTA then disables the unconditional arc as its
# default, so no rising edge reaches the registers behind the gates. An
# unknown SE keeps every arc and adds only the gate's conditional checks.
# It is set ahead of the constraints so that the mean register arrival of
# the port budgets counts these registers, as each partition's sign-off does.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set test_enables [get_pins -quiet -of_objects $gates -filter "name == SE"]
if {$mode eq "shift" && [llength $gates] && ![info exists ::env(FLAT_KEEP_TEST_ENABLE)]} {
  if {[llength $test_enables] != [llength $gates]} {
    fail "found [llength $gates] clock gates but [llength $test_enables] test enables"
  }
  set_logic_dc $test_enables
  puts "left the test enable of [llength $gates] clock gates unknown"
}

# Read the mode's constraints on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc [need_file constraints/frl_cluster.sdc]
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "clock clk is not defined"
}

# Write the detailed reports
set channel [open $report w]
proc note {text} {
  puts $::channel $text
}
note "flat timing, mode $mode, corner $corner, databases from $build_dir"
with_output_to_variable text [list report_parasitic_annotation]
note $text

# Measure slack of the whole design
# Setup is judged at the slow corner and hold at the fast one, and the other
# check is reported as well.
puts "timing the design, mode $mode, corner $corner"
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set failing [sta::endpoint_violation_count $delay]
  puts [format "RESULT %s_wns_ps %.1f" $check $worst]
  puts [format "RESULT %s_tns_ps %.1f" $check $total]
  puts [format "RESULT %s_failing_endpoints %d" $check $failing]
  with_output_to_variable text [list report_checks -path_delay $delay -digits 1 -group_path_count 5]
  note $text
}

# Name a path by its launching register, or by its input port
proc path_start {end} {
  set pins [[$end path] pins]
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      return [get_full_name $pin]
    }
  }
  return [get_full_name [lindex $pins end]]
}

# Report the worst paths across partition edges
set edge_pins [get_pins -quiet [lmap partition $partitions { string cat $partition /* }]]
if {[llength $edge_pins] == 0} {
  fail "no partition pins found"
}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count $path_count -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no $check path crosses a partition edge"
  }
  set ranked {}
  foreach end $ends {
    lappend ranked [list [sta::time_sta_ui [$end slack]] [path_start $end] [get_full_name [$end pin]]]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
    incr rank
    puts [format "CROSSING %s %d %.1f %s %s" $check $rank {*}$entry]
  }
  with_output_to_variable text [list report_checks -through $edge_pins -path_delay $delay -digits 1 -group_path_count 3]
  note $text
}

# Report the worst slack of each port group
# Inputs are timed from the port and outputs to it, so each slack is the
# margin left inside the block with the outside taking its whole budget.
if {![info exists ::env(FLAT_PORT_GROUPS)]} {
  fail "environment variable FLAT_PORT_GROUPS is not set"
}
puts [format "RESULT clock_mean_ps %.1f" [mean_clock_arrival clk]]
foreach {group side pattern} $::env(FLAT_PORT_GROUPS) {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    fail "no port matches $pattern"
  }
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      fail "no $check path $side the $group ports"
    }
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [path_start $end] [get_full_name [$end pin]]]
      }
    }
    puts [format "PORT %s %s %.1f %d %s %s" $group $check [lindex $worst 0] [llength $ports] {*}[lrange $worst 1 2]]
    if {$group eq "nbr_xbar_in" && $check eq "hold"} {
      with_output_to_variable text [list report_checks -from $ports -path_delay min -digits 1 -format full_clock_expanded]
      note $text
    }
  }
}

# Measure core clock skew over the registers of both levels
# Each register's arrival is taken midway between early and late, as the
# port budgets take it, so the 5% derate does not count as skew. SRAM clock
# pins are no registers and are left out. A register without an arrival is
# counted and named, and fails the run.
puts "measuring clock arrival at the registers"
set earliest {}
set latest {}
set count 0
set unclocked 0
foreach level {partition top} {
  set level_earliest($level) {}
  set level_latest($level) {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    if {$unclocked < 5} {
      puts "UNCLOCKED [get_full_name $pin]"
    }
    incr unclocked
    continue
  }
  set arrival [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
  set name [get_full_name $pin]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  set level [expr {[string match u_chan?/* $name] ? "partition" : "top"}]
  if {$level_earliest($level) eq "" || $arrival < $level_earliest($level)} {
    set level_earliest($level) $arrival
  }
  if {$level_latest($level) eq "" || $arrival > $level_latest($level)} {
    set level_latest($level) $arrival
  }
  incr count
}
if {$count == 0} {
  fail "no register on clk"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "RESULT registers %d" $count]
puts [format "RESULT unclocked_registers %d" $unclocked]
puts [format "RESULT clock_earliest_ps %.1f %s" {*}$earliest]
puts [format "RESULT clock_latest_ps %.1f %s" {*}$latest]
puts [format "RESULT clock_skew_ps %.1f" $skew]
foreach level {partition top} {
  if {$level_earliest($level) eq ""} {
    fail "no $level register on clk"
  }
  puts [format "RESULT clock_%s_range_ps %.1f %.1f" $level $level_earliest($level) $level_latest($level)]
}

# Find the registers behind the clock gates
set gated {}
set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $gates -filter "direction == output"]]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      lappend gated $cell
    } elseif {[get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set nets $next
}
puts [format "RESULT gated_registers %d" [llength $gated]]

# Time them
# Their slack means nothing while any register lacks a clock arrival, and
# that count already fails the run.
if {[llength $gated] && $unclocked == 0} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $gated -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      fail "no $check path ends at a register behind a clock gate"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
    puts [format "RESULT gated_%s_ps %.1f" $check $worst]
  }
}

# Time the clock gates' enables
# Each gate's enable is checked against the clock at the gate, so its slack
# is reported apart from the registers'.
set enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
puts [format "RESULT gate_enables %d" [llength $enables]]
if {[llength $enables]} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $enables -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      fail "no $check check at a clock gate's enable"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
    puts [format "RESULT gate_enable_%s_ps %.1f" $check $worst]
  }
  with_output_to_variable text [list report_checks -to $enables -path_delay min_max -digits 1]
  note $text
}

with_output_to_variable text [list report_clock_latency -clock clk]
note $text
close $channel
puts "wrote $report"
puts "SESSION DONE"
