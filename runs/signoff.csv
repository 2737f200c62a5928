name,figure,value
tkp_slice,bench_samples_per_cycle,2
tkp_slice,bench_tracklet_latency_cycles,31
tkp_slice,cell_area_um2,950312
tkp_slice,core_area_um2,2.19615e+06
tkp_slice,die_area_um2,2.23382e+06
tkp_slice,excepted_endpoints,0
tkp_slice,exceptions,4
tkp_slice,hold_slack_ns,0.007089
tkp_slice,period_ns,8.333
tkp_slice,power_mw,52.201
tkp_slice,setup_slack_ns,0.226226
tkp_slice,synth_cells,48954
tkp_slice,timed_endpoints,39714
tkp_slice,wire_length_um,2.40324e+06
