# Cluster top settings

# Views
set chan_dir $::env(CHAN_DIR)
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $chan_dir/frl_chan.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $chan_dir/frl_chan_slow.lib]
set fast_macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $chan_dir/frl_chan_fast.lib]

# Outline
# Two partitions of 170.64 um side by side, 2.16 um at each edge and 3.24 um
# between them give the width, and two rows of 85.32 um around a spine of
# 90.72 um, inside north and south strips of 9.72 um, give the height (1.24
# to 1).
set die_width 348.84
set die_height 280.8
set core_margin 0.54

# Partitions
set chan_master frl_chan
set chan_west_gap 2.16
set chan_east_gap 2.16
set strip_height 9.72

# Spine plan, west to east, as column widths in um
# Each front end's column lies west of its FEC buffer, facing the buffer's
# pins, and the corrector's column follows the second buffer. A front end is
# about 1,600 um2 after placement, which 27 um of spine held at 70%, but the
# fourth front end's column then also carried the crossbar's wires to the
# east partitions and overflowed global routing (3,110 nets over 2,884
# tracks). Columns of 32 um, from the spine's room in the east, hold it at
# 59%. The crossbar's column, after the third buffer, lies under the east
# partitions' input pins, so that the crossbar's wires to them cross no
# buffer.
set buffer_master fakeram_256x128
set macro_halo 2.16
set front_end_column 32.0
set corrector_column 20.0
set crossbar_column 40.0

# Register fences
# The bus entry and exit registers fill the strips under the corridor, and
# the bus spine and lane output registers sit at the spine's middle height.
# Wider strip fences put registers beside the corridor, whose wires then
# turned into it inside the strips and overflowed them.
set strip_region_width 30.0
set register_region_height 30.0
set lane_out_column 20.0

# Strip rows kept open beside the corridor for the bus's port, hold and
# repair buffers, which run three times the registers' own area.
set strip_bus_margin 60.0

# Neighbour bus corridor over the east halves of the east partitions
# The east partitions start at 176.04 um, so the middle of their east half is
# at 304.02 um. 30 um round it, on the M7 grid, is the corridor.
set corridor_x {289.024 319.024}

# Bus entry and spine registers drive their hop alone
# A hop crosses one partition row, some 130 um of M7; the strongest scan
# flop's output may load 184 fF, several times the hop's wire.
set bus_hop_master SDFHx4_ASAP7_75t_L
# Bus registers in bit order, kept this far inside the corridor's edges
# At 1.5 um the router laid the hop of bit 0 on an M7 track 0.26 um west of
# the corridor in run 12c, one track beyond the register's own pins.
set bus_order_inset 2.5
# Each hop's wire may be this much longer than the span of its pins
set bus_hop_slack 5.0

# Pins in microns along their edges
set pin_layers_horizontal M4
set pin_layers_vertical {M5 M7}
set ring_pins_span {140.0 200.0}

# Rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Grid
# doc/plan.rst derives these from the regions' currents.
set strap_pitch 5.4
set m5_strap_width 0.216
set m6_offset 0.513
set north_m6_offset 278.79
set upper_strap_pitch 10.8
set corridor_strap_width 0.16
set corridor_strap_spacing 0.32
set corridor_strap_pitch 6.5
set corridor_strap_inset 0.5
set corridor_strap_count 5
set south_m7_stubs {{0.0 3.3} {4.9 6.6}}
set north_m7_stubs {{1.36 4.76} {7.66 9.06}}
set supply_strap_width 2.0
set supply_strap_spacing 1.125
set supply_strap_pitch 6.25
set m8_offset 1.0
set m9_offset 1.0
set bump_pitch 50.0
set bump_size 16.0

# Bump array, centred on the die: 7 columns by 6 rows
set bump_origin {24.42 15.4}
set bump_columns 7
set bump_rows 6

# Placement
set place_density 0.55

# Paths reported at placement: name, start cells, end cells
set path_reports {
  fec_readout u_fec_buf?.u_ram u_fe?.*
  crossbar u_xbar.* *
  neighbour_bus u_nbr_pass.* *
}

# Scan chains, one entry for each scan_in port in port order
# Each entry gives the chain's clock and the partitions whose chains of that
# clock it passes after the top's own flops. Ports 0 to 3 carry the
# partitions' core chains, 4 and 5 the top's core flops, and 6 and 7 the
# ring flops of the top and of two partitions each.
set scan_chain_plan {
  {clk u_chan0}
  {clk u_chan1}
  {clk u_chan2}
  {clk u_chan3}
  {clk}
  {clk}
  {ring_clk u_chan0 u_chan1}
  {ring_clk u_chan2 u_chan3}
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_slew 70
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_spacing 40
set sram_clock_stage_delay 40
set clock_repeater_spacing 60
set clock_repeater_delay 25
set clock_lateness_limit 15
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_layers M4-M7

# Repair after the tree and on global routes
set setup_margin 10
set hold_margin 10
# The top repairs hold on its global routes alone. On the placement's wires
# the tree reached the bus entry registers later than it did once routed,
# and the hold chains on the bus inputs came out twice as long as needed.
# These chains may use the kit's delay cells, which give a BUFx2 chain's
# delay in a third of its cells in the crowded strip rows.
set hold_on_routes_only 1
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set route_hold_margin 10
# Cell put in front of a pin whose hold miss the routed repair leaves
set hold_mend_cell HB1xp67_ASAP7_75t_L

# Repair on the routed layout
# The last slew, setup and hold misses are repaired on the extracted wires
# in a stage of their own before the final one.
# A hold margin just under 0 pads only the ends that miss: at 0 the repair
# also padded 401 ends that met narrowly, with 359 cells in crowded rows
# that the router could not wire clean.
# Setup is repaired 5 ps past the coupling bound, which the flat timing
# judges too: at 0 the eco left run 12f's top 0.6 ps inside it.
set eco_setup_margin 5
set eco_hold_margin -0.001
set eco_late_hold_margin 1

# Routing
set route_adjustment 0.25
# M6 and M7 carry long straight wires, and the corridor's M7 must take the
# 304 bus wires and the strips' control nets on 468 tracks, which a 0.25
# cut would leave at 351.
set upper_route_adjustment 0.1
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
