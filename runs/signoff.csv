name,figure,value
lateen_bmp,bench_client_bits_per_cycle,377.94
lateen_bmp,bench_drift_phase_rise_bits,1068.9
lateen_bmp,bench_workload_end_ns,10603.2
lateen_bmp,bench_workload_start_ns,8043.7
lateen_bmp,cell_area_um2,15967.5
lateen_bmp,core_area_um2,73484.4
lateen_bmp,die_area_um2,74660.1
lateen_bmp,excepted_endpoints,2782
lateen_bmp,exceptions,17
lateen_bmp,hold_slack_ns,0.007251
lateen_bmp,logic_power_mw,40.5024
lateen_bmp,max_delays_ns,0.8
lateen_bmp,period_ns,0.941
lateen_bmp,power_mw,165.506
lateen_bmp,setup_slack_ns,0.02237
lateen_bmp,synth_cells,80373
lateen_bmp,timed_endpoints,104931
lateen_bmp,wire_length_um,960549
