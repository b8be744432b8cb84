name,figure,value
lateen_bmp,bench_client_bits_per_cycle,377.94
lateen_bmp,bench_drift_phase_rise_bits,1068.9
lateen_bmp,bench_workload_end_ns,10599.4
lateen_bmp,bench_workload_start_ns,8039.9
lateen_bmp,cell_area_um2,14560
lateen_bmp,core_area_um2,73484.4
lateen_bmp,die_area_um2,74660.1
lateen_bmp,excepted_endpoints,2702
lateen_bmp,exceptions,17
lateen_bmp,hold_slack_ns,0.010307
lateen_bmp,logic_power_mw,40.7625
lateen_bmp,max_delays_ns,0.8
lateen_bmp,period_ns,0.941
lateen_bmp,power_mw,165.647
lateen_bmp,setup_slack_ns,0.04163
lateen_bmp,synth_cells,75416
lateen_bmp,timed_endpoints,94027
lateen_bmp,wire_length_um,881523
