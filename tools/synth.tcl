# Synthesis of one level

set level $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read libraries, LVT first for units and registers
foreach lib $::env(SYNTH_LIBS_LVT) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_LIBS_SLVT) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_LIBS_MACRO) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Bar cells without a scan twin, scan cells and tiny drives
# Scan flops go in by the swap after the floorplan, and SLVT registers would
# put the clock tree's leaves on SLVT too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DFF*_SL DHL*_SL DLL*_SL ICG*_SL}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$::env(SYNTH_FILES)
link_design

# Keep clock gates, even those held open
# The gates are found by the instance name inside the clk_gate wrapper.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the reset synchronisers' test muxes
# Every level has two, and a build without them has lost the cell that
# keeps the pins' resets off the registers in the functional mode.
set test_muxes [get_cells -hierarchical -quiet *u_test_mux]
if {[llength $test_muxes] != 2} {
  error "synth: [llength $test_muxes] reset test muxes found, 2 expected"
}
set_dont_touch $test_muxes
puts "synth: [llength $test_muxes] reset test muxes kept"

# Read constraints of the flow's own mode
set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate the clock of registers that load under an enable
# Each gate is the kit's ICGx2 and drives its registers without a tree.
# Registers already behind a gate of the RTL get no second one. Synthesis
# ties each gate's test enable low, and the flow's scan swap joins it to
# scan_en, so that the gate is open while the chains shift.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -not_behind_gates

# Price SLVT leakage against the share limit
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort high -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

# Check threshold mix of the mapped cells
set total 0
set slvt 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref]} {
    continue
  }
  incr total
  if {[string match *_SL $ref]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $total $slvt $share]
set report [open $out_dir/synth_vt.txt w]
puts $report [format "cells %d\nslvt %d\nslvt_pct %.2f" $total $slvt $share]
close $report
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% over %s%%" $share $::env(SYNTH_SLVT_MAX_PCT)]
}
