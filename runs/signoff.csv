name,figure,value
frl_chan,bench_cycles,25908
frl_chan,bench_sustained_groups_per_kcycle,666
frl_chan,bench_virus_chan0_sent_gbps,39.997
frl_chan,bench_virus_chan1_sent_gbps,39.997
frl_chan,bench_virus_chan2_sent_gbps,39.997
frl_chan,bench_virus_chan3_sent_gbps,39.997
frl_chan,bench_virus_clk_period_ns,1
frl_chan,bench_virus_from_ns,7237
frl_chan,bench_virus_link0_accepted_gbps,47.998
frl_chan,bench_virus_link1_accepted_gbps,48.004
frl_chan,bench_virus_link2_accepted_gbps,47.998
frl_chan,bench_virus_link3_accepted_gbps,47.998
frl_chan,bench_virus_nbr_toggle_pct,100
frl_chan,bench_virus_to_ns,19107
frl_chan,cell_area_um2,4413.56
frl_chan,core_area_um2,14283.7
frl_chan,die_area_um2,14559
frl_chan,excepted_endpoints,1292
frl_chan,exceptions,10
frl_chan,hold_slack_ns,0.013146
frl_chan,logic_power_mw,5.51996
frl_chan,max_delays_ns,1
frl_chan,period_ns,1
frl_chan,power_mw,17.68
frl_chan,setup_slack_ns,0.036522
frl_chan,sram_power_mw,12.16
frl_chan,synth_cells,18942
frl_chan,timed_endpoints,25292
frl_chan,wire_length_um,161191
frl_chan_bist,bench_cycles,25908
frl_chan_bist,bench_sustained_groups_per_kcycle,666
frl_chan_bist,bench_virus_chan0_sent_gbps,39.997
frl_chan_bist,bench_virus_chan1_sent_gbps,39.997
frl_chan_bist,bench_virus_chan2_sent_gbps,39.997
frl_chan_bist,bench_virus_chan3_sent_gbps,39.997
frl_chan_bist,bench_virus_clk_period_ns,1
frl_chan_bist,bench_virus_from_ns,7237
frl_chan_bist,bench_virus_link0_accepted_gbps,47.998
frl_chan_bist,bench_virus_link1_accepted_gbps,48.004
frl_chan_bist,bench_virus_link2_accepted_gbps,47.998
frl_chan_bist,bench_virus_link3_accepted_gbps,47.998
frl_chan_bist,bench_virus_nbr_toggle_pct,100
frl_chan_bist,bench_virus_to_ns,19107
frl_chan_bist,cell_area_um2,4666.56
frl_chan_bist,core_area_um2,14283.7
frl_chan_bist,die_area_um2,14559
frl_chan_bist,excepted_endpoints,1282
frl_chan_bist,exceptions,10
frl_chan_bist,hold_slack_ns,0.011074
frl_chan_bist,max_delays_ns,1
frl_chan_bist,period_ns,1
frl_chan_bist,power_mw,21.5461
frl_chan_bist,setup_slack_ns,0.024388
frl_chan_bist,synth_cells,23483
frl_chan_bist,timed_endpoints,24744
frl_chan_bist,wire_length_um,208557
frl_cluster,bench_cycles,25908
frl_cluster,bench_sustained_groups_per_kcycle,666
frl_cluster,bench_virus_chan0_sent_gbps,39.997
frl_cluster,bench_virus_chan1_sent_gbps,39.997
frl_cluster,bench_virus_chan2_sent_gbps,39.997
frl_cluster,bench_virus_chan3_sent_gbps,39.997
frl_cluster,bench_virus_clk_period_ns,1
frl_cluster,bench_virus_from_ns,7237
frl_cluster,bench_virus_link0_accepted_gbps,47.998
frl_cluster,bench_virus_link1_accepted_gbps,48.004
frl_cluster,bench_virus_link2_accepted_gbps,47.998
frl_cluster,bench_virus_link3_accepted_gbps,47.998
frl_cluster,bench_virus_nbr_toggle_pct,100
frl_cluster,bench_virus_to_ns,19107
frl_cluster,cell_area_um2,9178.15
frl_cluster,core_area_um2,97275.4
frl_cluster,die_area_um2,97954.3
frl_cluster,excepted_endpoints,2080
frl_cluster,exceptions,10
frl_cluster,hold_slack_ns,0.001664
frl_cluster,macro_and_partition_power_mw,83.2531
frl_cluster,max_delays_ns,1
frl_cluster,own_logic_power_mw,29.2102
frl_cluster,period_ns,1
frl_cluster,power_mw,112.463
frl_cluster,setup_slack_ns,0.081809
frl_cluster,synth_cells,39570
frl_cluster,timed_endpoints,50872
frl_cluster,wire_length_um,785557
frl_cluster_bist,bench_cycles,25908
frl_cluster_bist,bench_sustained_groups_per_kcycle,666
frl_cluster_bist,bench_virus_chan0_sent_gbps,39.997
frl_cluster_bist,bench_virus_chan1_sent_gbps,39.997
frl_cluster_bist,bench_virus_chan2_sent_gbps,39.997
frl_cluster_bist,bench_virus_chan3_sent_gbps,39.997
frl_cluster_bist,bench_virus_clk_period_ns,1
frl_cluster_bist,bench_virus_from_ns,7237
frl_cluster_bist,bench_virus_link0_accepted_gbps,47.998
frl_cluster_bist,bench_virus_link1_accepted_gbps,48.004
frl_cluster_bist,bench_virus_link2_accepted_gbps,47.998
frl_cluster_bist,bench_virus_link3_accepted_gbps,47.998
frl_cluster_bist,bench_virus_nbr_toggle_pct,100
frl_cluster_bist,bench_virus_to_ns,19107
frl_cluster_bist,cell_area_um2,9898.81
frl_cluster_bist,core_area_um2,97275.4
frl_cluster_bist,die_area_um2,97954.3
frl_cluster_bist,excepted_endpoints,2074
frl_cluster_bist,exceptions,10
frl_cluster_bist,hold_slack_ns,0.004299
frl_cluster_bist,max_delays_ns,1
frl_cluster_bist,period_ns,1
frl_cluster_bist,power_mw,138.334
frl_cluster_bist,setup_slack_ns,0.065533
frl_cluster_bist,synth_cells,49289
frl_cluster_bist,timed_endpoints,49498
frl_cluster_bist,wire_length_um,944735
