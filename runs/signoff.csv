name,figure,value
amrum_spf,bench_scan_bytes_per_cycle,8
amrum_spf,bench_workload_end_ns,20645.2
amrum_spf,bench_workload_start_ns,18769
amrum_spf,cell_area_um2,8485.5
amrum_spf,core_area_um2,63123.8
amrum_spf,die_area_um2,65449.6
amrum_spf,excepted_endpoints,7586
amrum_spf,exceptions,14
amrum_spf,hold_slack_ns,0.006856
amrum_spf,max_delays_ns,0.909
amrum_spf,multicycles,4
amrum_spf,period_ns,0.909
amrum_spf,power_mw,120.329
amrum_spf,scan_gbps,70.407
amrum_spf,setup_slack_ns,0.003415
amrum_spf,synth_cells,40398
amrum_spf,timed_endpoints,62685
amrum_spf,wire_length_um,525131
amrum_spf_eco,bench_scan_bytes_per_cycle,8
amrum_spf_eco,bench_workload_end_ns,20645.2
amrum_spf_eco,bench_workload_start_ns,18769
amrum_spf_eco,cell_area_um2,8485.5
amrum_spf_eco,core_area_um2,63123.8
amrum_spf_eco,die_area_um2,65449.6
amrum_spf_eco,excepted_endpoints,7586
amrum_spf_eco,exceptions,14
amrum_spf_eco,hold_slack_ns,0.006309
amrum_spf_eco,max_delays_ns,0.909
amrum_spf_eco,multicycles,4
amrum_spf_eco,period_ns,0.909
amrum_spf_eco,power_mw,120.379
amrum_spf_eco,scan_gbps,70.407
amrum_spf_eco,setup_slack_ns,0.006836
amrum_spf_eco,synth_cells,40398
amrum_spf_eco,timed_endpoints,62685
amrum_spf_eco,wire_length_um,525131
amrum_spf_v2,bench_scan_bytes_per_cycle,8
amrum_spf_v2,bench_workload_end_ns,20675.2
amrum_spf_v2,bench_workload_start_ns,18799
amrum_spf_v2,cell_area_um2,8531.57
amrum_spf_v2,core_area_um2,63123.8
amrum_spf_v2,die_area_um2,65449.6
amrum_spf_v2,excepted_endpoints,7590
amrum_spf_v2,exceptions,14
amrum_spf_v2,hold_slack_ns,0.001765
amrum_spf_v2,max_delays_ns,0.909
amrum_spf_v2,multicycles,4
amrum_spf_v2,period_ns,0.909
amrum_spf_v2,power_mw,120.51
amrum_spf_v2,scan_gbps,70.407
amrum_spf_v2,setup_slack_ns,0.003288
amrum_spf_v2,synth_cells,40613
amrum_spf_v2,timed_endpoints,62825
amrum_spf_v2,wire_length_um,531624
