name,figure,value
frl_chan,bench_cycles,25908
frl_chan,bench_sustained_groups_per_kcycle,666
frl_chan,cell_area_um2,4640.1
frl_chan,core_area_um2,14283.7
frl_chan,die_area_um2,14559
frl_chan,excepted_endpoints,1244
frl_chan,exceptions,10
frl_chan,hold_slack_ns,0.01044
frl_chan,max_delays_ns,1
frl_chan,period_ns,1
frl_chan,power_mw,21.3021
frl_chan,setup_slack_ns,0.032848
frl_chan,synth_cells,23186
frl_chan,timed_endpoints,24668
frl_chan,wire_length_um,195254
