name,figure,value
tkp_slice,bench_samples_per_cycle,2
tkp_slice,bench_tracklet_latency_cycles,31
tkp_slice,cell_area_um2,975973
tkp_slice,core_area_um2,2.19615e+06
tkp_slice,die_area_um2,2.23382e+06
tkp_slice,excepted_endpoints,0
tkp_slice,exceptions,3
tkp_slice,hold_slack_ns,0.042543
tkp_slice,period_ns,8.333
tkp_slice,power_mw,53.4496
tkp_slice,setup_slack_ns,0.112694
tkp_slice,synth_cells,50203
tkp_slice,timed_endpoints,47466
tkp_slice,wire_length_um,2.47109e+06
tkp_top,bench_samples_per_cycle,8
tkp_top,bench_trigger_latency_cycles,46
tkp_top,cell_area_um2,638781
tkp_top,core_area_um2,1.12327e+07
tkp_top,die_area_um2,1.13561e+07
tkp_top,excepted_endpoints,19732
tkp_top,exceptions,23
tkp_top,hold_slack_ns,0.057029
tkp_top,max_delays_ns,56.333
tkp_top,period_ns,8.333
tkp_top,power_mw,256.281
tkp_top,setup_slack_ns,0.089054
tkp_top,synth_cells,32693
tkp_top,timed_endpoints,28398
tkp_top,wire_length_um,3.0326e+06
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
