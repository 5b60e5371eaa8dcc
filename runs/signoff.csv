name,figure,value
jinhua_corr,bench_bin_cycles,272
jinhua_corr,bench_missed_updates,0
jinhua_corr,bench_tap_to_write_cycles,5
jinhua_corr,bench_workload_from_ns,80082
jinhua_corr,bench_workload_to_ns,480030
jinhua_corr,cell_area_um2,545245
jinhua_corr,core_area_um2,2.28454e+06
jinhua_corr,die_area_um2,5.208e+06
jinhua_corr,excepted_endpoints,296
jinhua_corr,exceptions,14
jinhua_corr,hold_slack_ns,0.095142
jinhua_corr,max_delays_ns,7
jinhua_corr,period_ns,7.352
jinhua_corr,power_mw,71.512
jinhua_corr,setup_slack_ns,0.212411
jinhua_corr,synth_cells,23075
jinhua_corr,timed_endpoints,20632
jinhua_corr,wire_length_um,1.82312e+06
