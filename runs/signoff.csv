name,figure,value
fordyce_dpd,bench_cycles,5018
fordyce_dpd,bench_identify_cycles,3705
fordyce_dpd,bench_latency_cycles,37
fordyce_dpd,bench_samples_per_kcycle,1000
fordyce_dpd,cell_area_um2,14251.2
fordyce_dpd,cell_power_mw,32.6272
fordyce_dpd,core_area_um2,39178.1
fordyce_dpd,die_area_um2,40942
fordyce_dpd,excepted_endpoints,2596
fordyce_dpd,exceptions,34
fordyce_dpd,hold_slack_ns,0.003517
fordyce_dpd,max_delays_ns,12.9234
fordyce_dpd,period_ns,0.88889
fordyce_dpd,power_mw,58.2428
fordyce_dpd,setup_slack_ns,0.016883
fordyce_dpd,synth_cells,83398
fordyce_dpd,timed_endpoints,93206
fordyce_dpd,wire_length_um,674917
