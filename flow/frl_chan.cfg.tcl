# Channel partition settings

# Views
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib]
set fast_macro_libs $macro_libs

# Outline
# The first routed pass filled 53.4% of a 165.24 x 84.24 um core. A core
# 4.32 um wider, 169.56 x 84.24 um, brings that to 52.0% and leaves about one
# point for the port buffers and clock cells that the pass still lacked.
set die_width 170.64
set die_height 85.32
set core_margin 0.54

# Line banks
# The four banks stand in a row along the north edge of the west half, in
# pairs whose pin edges face a shared channel.
set bank_master fakeram_256x64
set bank_west 0.864
set bank_channel 9.504
set bank_back_gap 2.16
set macro_halo 1.08

# Pins, all on the south edge, in microns from the west end
set pin_layer M5
set pins_in_span {2.0 40.0}
set pins_mid_span {62.0 104.0}
set pins_out_span {128.0 168.0}

# Rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing and grid
set min_routing_layer M2
set max_routing_layer M5
set strap_pitch 5.4

# Placement
set place_density 0.62

# Paths reported at placement: name, start cells, end cells
set path_reports {
  bank_read u_line_buf.u_bank*.u_ram u_stage_q.*
  sched_decision u_sched.* u_sched.*
  pace_loop u_pace.* *
}

# Scan chains, one clock for each scan_in pin in pin order
set scan_chain_clocks {clk clk clk ring_clk}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set clock_sink_slew 70
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_spacing 40
set sram_clock_stage_delay 40
set clock_layers M4-M5

# Repair after the tree and on global routes
# The hold margin covers the 4 to 6 ps by which flat timing reads hold inside
# a partition worse than the partition alone. On global routes it grows by
# the 13 ps that the line banks' address pins lost from global to detailed
# routing; kept at the tree too, it cost 3% of utilization in hold buffers.
set setup_margin 10
set hold_margin 10
set route_hold_margin 20

# Repair on the routed layout
# As on the top, the last slew, setup and hold misses are repaired on the
# extracted wires in a stage of their own: in run 7r an INVx1 net of 24 um
# that met its slew limit on the global routes reached 328 ps of 320 once
# routed from M2 up. Hold is padded only where it misses.
set eco_setup_margin 0
set eco_hold_margin -0.001
set eco_late_hold_margin 1
set hold_mend_cell HB1xp67_ASAP7_75t_L

# Routing
set route_adjustment 0.25
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
