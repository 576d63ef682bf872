name,figure,value
amrum_spf,bench_scan_bytes_per_cycle,8
amrum_spf,bench_workload_end_ns,20645.2
amrum_spf,bench_workload_start_ns,18769
amrum_spf,cell_area_um2,8211.28
amrum_spf,core_area_um2,62944
amrum_spf,die_area_um2,65261.9
amrum_spf,excepted_endpoints,5292
amrum_spf,exceptions,12
amrum_spf,hold_slack_ns,-0.063681
amrum_spf,max_delays_ns,0.909
amrum_spf,multicycles,4
amrum_spf,period_ns,0.909
amrum_spf,power_mw,120.452
amrum_spf,scan_gbps,70.407
amrum_spf,setup_slack_ns,-2.50415
amrum_spf,synth_cells,40476
amrum_spf,timed_endpoints,62698
amrum_spf,wire_length_um,536036
