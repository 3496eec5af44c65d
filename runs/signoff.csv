name,figure,value
plcrx,bench_lost_samples,0
plcrx,bench_sample_cycles,72
plcrx,bench_virus_end_ns,1.18702e+06
plcrx,bench_virus_search_end_ns,886198
plcrx,bench_virus_search_start_ns,726204
plcrx,bench_virus_start_ns,1.02703e+06
plcrx,cell_area_um2,681705
plcrx,core_area_um2,2.18229e+06
plcrx,die_area_um2,4.88852e+06
plcrx,excepted_endpoints,21116
plcrx,exceptions,19
plcrx,hold_slack_ns,0.164274
plcrx,max_delays_ns,191.04
plcrx,period_ns,8.68
plcrx,power_mw,38.6805
plcrx,setup_slack_ns,0.252551
plcrx,synth_cells,30158
plcrx,timed_endpoints,73032
plcrx,wire_length_um,2.29734e+06
plcrx8,bench_lost_samples,0
plcrx8,bench_sample_cycles,72
plcrx8,bench_virus_end_ns,1.78783e+06
plcrx8,bench_virus_search_end_ns,1.15369e+06
plcrx8,bench_virus_search_start_ns,940362
plcrx8,bench_virus_start_ns,1.5745e+06
plcrx8,cell_area_um2,815252
plcrx8,core_area_um2,2.68844e+06
plcrx8,die_area_um2,5.63113e+06
plcrx8,excepted_endpoints,24748
plcrx8,exceptions,19
plcrx8,hold_slack_ns,0.160329
plcrx8,max_delays_ns,191.04
plcrx8,period_ns,8.68
plcrx8,power_mw,49.4958
plcrx8,setup_slack_ns,0.31702
plcrx8,synth_cells,35552
plcrx8,timed_endpoints,86876
plcrx8,wire_length_um,2.89944e+06
