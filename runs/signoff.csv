name,figure,value
rxdsp,bench_preset_load_cycles,3
rxdsp,bench_sustained_end_ns,19331
rxdsp,bench_sustained_start_ns,2890
rxdsp,bench_symbols_per_cycle,20
rxdsp,bench_threshold_loop_cycles,5
rxdsp,cell_area_um2,7017.37
rxdsp,core_area_um2,23027.9
rxdsp,die_area_um2,23359
rxdsp,excepted_endpoints,184
rxdsp,exceptions,19
rxdsp,hold_slack_ns,0.005667
rxdsp,max_delays_ns,14.0188
rxdsp,period_ns,0.803755
rxdsp,power_mw,61.2267
rxdsp,setup_slack_ns,0.008351
rxdsp,synth_cells,48546
rxdsp,timed_endpoints,27118
rxdsp,wire_length_um,304698
rxdsp_eco1,bench_preset_load_cycles,3
rxdsp_eco1,bench_sustained_end_ns,19331
rxdsp_eco1,bench_sustained_start_ns,2890
rxdsp_eco1,bench_symbols_per_cycle,20
rxdsp_eco1,bench_threshold_loop_cycles,5
rxdsp_eco1,cell_area_um2,7085.76
rxdsp_eco1,core_area_um2,23027.9
rxdsp_eco1,die_area_um2,23359
rxdsp_eco1,excepted_endpoints,184
rxdsp_eco1,exceptions,19
rxdsp_eco1,hold_slack_ns,0.001939
rxdsp_eco1,max_delays_ns,14.0188
rxdsp_eco1,period_ns,0.803755
rxdsp_eco1,power_mw,61.0095
rxdsp_eco1,setup_slack_ns,0.017508
rxdsp_eco1,synth_cells,48576
rxdsp_eco1,timed_endpoints,27114
rxdsp_eco1,wire_length_um,293869
rxdsp_eco2,bench_preset_load_cycles,3
rxdsp_eco2,bench_sustained_end_ns,19331
rxdsp_eco2,bench_sustained_start_ns,2890
rxdsp_eco2,bench_symbols_per_cycle,20
rxdsp_eco2,bench_threshold_loop_cycles,5
rxdsp_eco2,cell_area_um2,7019.63
rxdsp_eco2,core_area_um2,23027.9
rxdsp_eco2,die_area_um2,23359
rxdsp_eco2,excepted_endpoints,184
rxdsp_eco2,exceptions,19
rxdsp_eco2,hold_slack_ns,0.005642
rxdsp_eco2,max_delays_ns,14.0188
rxdsp_eco2,period_ns,0.803755
rxdsp_eco2,power_mw,61.2271
rxdsp_eco2,setup_slack_ns,0.008365
rxdsp_eco2,synth_cells,48594
rxdsp_eco2,timed_endpoints,27118
rxdsp_eco2,wire_length_um,304868
