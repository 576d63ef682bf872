name,figure,value
amrum_spf,bench_scan_bytes_per_cycle,8
amrum_spf,bench_workload_end_ns,20645.2
amrum_spf,bench_workload_start_ns,18769
amrum_spf,cell_area_um2,8454.65
amrum_spf,core_area_um2,63123.8
amrum_spf,die_area_um2,65449.6
amrum_spf,excepted_endpoints,7594
amrum_spf,exceptions,14
amrum_spf,hold_slack_ns,0.005616
amrum_spf,max_delays_ns,0.909
amrum_spf,multicycles,4
amrum_spf,period_ns,0.909
amrum_spf,power_mw,120.339
amrum_spf,scan_gbps,70.407
amrum_spf,setup_slack_ns,0.019333
amrum_spf,synth_cells,40415
amrum_spf,timed_endpoints,62693
amrum_spf,wire_length_um,519826
