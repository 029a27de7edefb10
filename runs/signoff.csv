name,figure,value
bdd_channel,bench_pattern_cycles,28342
bdd_channel,cell_area_um2,6824.01
bdd_channel,core_area_um2,10807.9
bdd_channel,die_area_um2,11262.5
bdd_channel,excepted_endpoints,92
bdd_channel,exceptions,26
bdd_channel,hold_slack_ns,0.009649
bdd_channel,max_delays_ns,13.443
bdd_channel,period_ns,0.943
bdd_channel,power_mw,15.0786
bdd_channel,setup_slack_ns,0.047933
bdd_channel,synth_cells,44254
bdd_channel,timed_endpoints,28022
bdd_channel,wire_length_um,193706
bdd_top,bench_pattern_cycles,28342
bdd_top,cell_area_um2,3802.11
bdd_top,core_area_um2,129755
bdd_top,die_area_um2,131346
bdd_top,excepted_endpoints,1124
bdd_top,exceptions,50
bdd_top,hold_slack_ns,0.007587
bdd_top,max_delays_ns,13.443
bdd_top,period_ns,0.943
bdd_top,power_mw,161.88
bdd_top,setup_slack_ns,-0.044901
bdd_top,synth_cells,18051
bdd_top,timed_endpoints,17354
bdd_top,wire_length_um,695524
bdd_top_eco1,bench_pattern_cycles,28342
bdd_top_eco1,cell_area_um2,3485.16
bdd_top_eco1,core_area_um2,134491
bdd_top_eco1,die_area_um2,136105
bdd_top_eco1,excepted_endpoints,1124
bdd_top_eco1,exceptions,50
bdd_top_eco1,hold_slack_ns,0.003645
bdd_top_eco1,max_delays_ns,13.443
bdd_top_eco1,period_ns,0.943
bdd_top_eco1,power_mw,198.207
bdd_top_eco1,setup_slack_ns,0.032772
bdd_top_eco1,synth_cells,19560
bdd_top_eco1,timed_endpoints,17226
bdd_top_eco1,wire_length_um,690315
