name,figure,value
tkp_slice,bench_samples_per_cycle,2
tkp_slice,bench_tracklet_latency_cycles,31
tkp_slice,cell_area_um2,967111
tkp_slice,core_area_um2,2.19615e+06
tkp_slice,die_area_um2,2.23382e+06
tkp_slice,excepted_endpoints,0
tkp_slice,exceptions,3
tkp_slice,hold_slack_ns,0.016231
tkp_slice,period_ns,8.333
tkp_slice,power_mw,52.2959
tkp_slice,setup_slack_ns,0.060577
tkp_slice,synth_cells,49306
tkp_slice,timed_endpoints,46640
tkp_slice,wire_length_um,2.4365e+06
tkp_top,bench_samples_per_cycle,8
tkp_top,bench_trigger_latency_cycles,46
tkp_top,cell_area_um2,630413
tkp_top,core_area_um2,1.12327e+07
tkp_top,die_area_um2,1.13561e+07
tkp_top,excepted_endpoints,19730
tkp_top,exceptions,23
tkp_top,hold_slack_ns,0.046692
tkp_top,max_delays_ns,56.333
tkp_top,period_ns,8.333
tkp_top,power_mw,247.566
tkp_top,setup_slack_ns,0.111338
tkp_top,synth_cells,32693
tkp_top,timed_endpoints,28397
tkp_top,wire_length_um,3.01795e+06
tkp_top_mask,bench_samples_per_cycle,8
tkp_top_mask,bench_trigger_latency_cycles,46
tkp_top_mask,cell_area_um2,634514
tkp_top_mask,core_area_um2,1.12327e+07
tkp_top_mask,die_area_um2,1.13561e+07
tkp_top_mask,excepted_endpoints,20762
tkp_top_mask,exceptions,23
tkp_top_mask,hold_slack_ns,0.072506
tkp_top_mask,max_delays_ns,56.333
tkp_top_mask,period_ns,8.333
tkp_top_mask,power_mw,251.015
tkp_top_mask,setup_slack_ns,0.086557
tkp_top_mask,synth_cells,32654
tkp_top_mask,timed_endpoints,29408
tkp_top_mask,wire_length_um,3.01329e+06
