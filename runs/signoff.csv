name,figure,value
holme_ibp,bench_full_rate_from_ns,1726
holme_ibp,bench_full_rate_to_ns,3948
holme_ibp,bench_lookup_latency_cycles,4
holme_ibp,bench_lookups_per_8_cycles,7
holme_ibp,bench_mbist_from_ns,2952
holme_ibp,bench_mbist_to_ns,8563
holme_ibp,bench_steady_from_ns,758
holme_ibp,bench_steady_to_ns,4313
holme_ibp,cell_area_um2,10987.2
holme_ibp,core_area_um2,32049.5
holme_ibp,die_area_um2,32849
holme_ibp,excepted_endpoints,710
holme_ibp,exceptions,29
holme_ibp,hold_slack_ns,0.001195
holme_ibp,max_delays_ns,1.111
holme_ibp,period_ns,1.111
holme_ibp,power_mw,62.3894
holme_ibp,setup_slack_ns,0.029033
holme_ibp,synth_cells,47376
holme_ibp,timed_endpoints,160016
holme_ibp,wire_length_um,683108
