name,figure,value
amrum_spf,bench_scan_bytes_per_cycle,8
amrum_spf,bench_workload_end_ns,20645.2
amrum_spf,bench_workload_start_ns,18769
amrum_spf,cell_area_um2,8485.68
amrum_spf,core_area_um2,63123.8
amrum_spf,die_area_um2,65449.6
amrum_spf,excepted_endpoints,7586
amrum_spf,exceptions,14
amrum_spf,hold_slack_ns,0.00463
amrum_spf,max_delays_ns,0.909
amrum_spf,multicycles,4
amrum_spf,period_ns,0.909
amrum_spf,power_mw,120.313
amrum_spf,scan_gbps,70.407
amrum_spf,setup_slack_ns,0.002247
amrum_spf,synth_cells,40398
amrum_spf,timed_endpoints,62685
amrum_spf,wire_length_um,524705
amrum_spf_eco,bench_scan_bytes_per_cycle,8
amrum_spf_eco,bench_workload_end_ns,20645.2
amrum_spf_eco,bench_workload_start_ns,18769
amrum_spf_eco,cell_area_um2,8485.68
amrum_spf_eco,core_area_um2,63123.8
amrum_spf_eco,die_area_um2,65449.6
amrum_spf_eco,excepted_endpoints,7586
amrum_spf_eco,exceptions,14
amrum_spf_eco,hold_slack_ns,0.004013
amrum_spf_eco,max_delays_ns,0.909
amrum_spf_eco,multicycles,4
amrum_spf_eco,period_ns,0.909
amrum_spf_eco,power_mw,120.36
amrum_spf_eco,scan_gbps,70.407
amrum_spf_eco,setup_slack_ns,0.005359
amrum_spf_eco,synth_cells,40398
amrum_spf_eco,timed_endpoints,62685
amrum_spf_eco,wire_length_um,524705
amrum_spf_v2,bench_scan_bytes_per_cycle,8
amrum_spf_v2,bench_workload_end_ns,20675.2
amrum_spf_v2,bench_workload_start_ns,18799
amrum_spf_v2,cell_area_um2,8516.91
amrum_spf_v2,core_area_um2,63123.8
amrum_spf_v2,die_area_um2,65449.6
amrum_spf_v2,excepted_endpoints,7598
amrum_spf_v2,exceptions,14
amrum_spf_v2,hold_slack_ns,0.001667
amrum_spf_v2,max_delays_ns,0.909
amrum_spf_v2,multicycles,4
amrum_spf_v2,period_ns,0.909
amrum_spf_v2,power_mw,120.515
amrum_spf_v2,scan_gbps,70.407
amrum_spf_v2,setup_slack_ns,0.003202
amrum_spf_v2,synth_cells,40628
amrum_spf_v2,timed_endpoints,62833
amrum_spf_v2,wire_length_um,527196
