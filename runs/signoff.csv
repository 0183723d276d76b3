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
frl_chan,cell_area_um2,4597.04
frl_chan,core_area_um2,14283.7
frl_chan,die_area_um2,14559
frl_chan,excepted_endpoints,1244
frl_chan,exceptions,10
frl_chan,hold_slack_ns,0.011685
frl_chan,max_delays_ns,1
frl_chan,period_ns,1
frl_chan,power_mw,21.3315
frl_chan,setup_slack_ns,0.023439
frl_chan,synth_cells,23229
frl_chan,timed_endpoints,24668
frl_chan,wire_length_um,187090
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
frl_cluster,cell_area_um2,9710.27
frl_cluster,core_area_um2,97275.4
frl_cluster,die_area_um2,97954.3
frl_cluster,excepted_endpoints,2028
frl_cluster,exceptions,10
frl_cluster,hold_slack_ns,0.00407
frl_cluster,max_delays_ns,1
frl_cluster,period_ns,1
frl_cluster,power_mw,137.237
frl_cluster,setup_slack_ns,0.080004
frl_cluster,synth_cells,47627
frl_cluster,timed_endpoints,49406
frl_cluster,wire_length_um,909064
