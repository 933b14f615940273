name,figure,value
fordyce_dpd,bench_cycles,5018
fordyce_dpd,bench_identify_cycles,3705
fordyce_dpd,bench_latency_cycles,37
fordyce_dpd,bench_samples_per_kcycle,1000
fordyce_dpd,cell_area_um2,14298
fordyce_dpd,cell_power_mw,32.7867
fordyce_dpd,core_area_um2,39178.1
fordyce_dpd,die_area_um2,40942
fordyce_dpd,excepted_endpoints,2608
fordyce_dpd,exceptions,34
fordyce_dpd,hold_slack_ns,0.008549
fordyce_dpd,max_delays_ns,12.9234
fordyce_dpd,period_ns,0.88889
fordyce_dpd,power_mw,58.4137
fordyce_dpd,setup_slack_ns,0.023769
fordyce_dpd,synth_cells,83635
fordyce_dpd,timed_endpoints,93218
fordyce_dpd,wire_length_um,726647
