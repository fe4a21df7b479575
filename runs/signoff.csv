name,figure,value
holme_ibp,bench_full_rate_from_ns,1726
holme_ibp,bench_full_rate_to_ns,3948
holme_ibp,bench_lookup_latency_cycles,4
holme_ibp,bench_lookups_per_8_cycles,7
holme_ibp,bench_mbist_from_ns,2952
holme_ibp,bench_mbist_to_ns,8563
holme_ibp,bench_steady_from_ns,758
holme_ibp,bench_steady_to_ns,4313
holme_ibp,cell_area_um2,11062.4
holme_ibp,core_area_um2,32049.5
holme_ibp,die_area_um2,32849
holme_ibp,excepted_endpoints,700
holme_ibp,exceptions,29
holme_ibp,hold_slack_ns,0.006595
holme_ibp,max_delays_ns,1.111
holme_ibp,period_ns,1.111
holme_ibp,power_mw,62.5245
holme_ibp,setup_slack_ns,0.022172
holme_ibp,synth_cells,47144
holme_ibp,timed_endpoints,160314
holme_ibp,wire_length_um,684958
holme_ibp_metal1,bench_full_rate_from_ns,1726
holme_ibp_metal1,bench_full_rate_to_ns,3948
holme_ibp_metal1,bench_lookup_latency_cycles,4
holme_ibp_metal1,bench_lookups_per_8_cycles,7
holme_ibp_metal1,bench_mbist_from_ns,2952
holme_ibp_metal1,bench_mbist_to_ns,8563
holme_ibp_metal1,bench_steady_from_ns,758
holme_ibp_metal1,bench_steady_to_ns,4313
holme_ibp_metal1,cell_area_um2,11062.4
holme_ibp_metal1,core_area_um2,32049.5
holme_ibp_metal1,die_area_um2,32849
holme_ibp_metal1,excepted_endpoints,706
holme_ibp_metal1,exceptions,29
holme_ibp_metal1,hold_slack_ns,0.006599
holme_ibp_metal1,max_delays_ns,1.111
holme_ibp_metal1,period_ns,1.111
holme_ibp_metal1,power_mw,62.5254
holme_ibp_metal1,setup_slack_ns,0.022236
holme_ibp_metal1,synth_cells,47519
holme_ibp_metal1,timed_endpoints,160322
holme_ibp_metal1,wire_length_um,685225
