name,figure,value
plcrx,bench_lost_samples,0
plcrx,bench_sample_cycles,72
plcrx,bench_virus_end_ns,1.05441e+06
plcrx,bench_virus_start_ns,988694
plcrx,cell_area_um2,650742
plcrx,core_area_um2,2.1837e+06
plcrx,die_area_um2,4.89294e+06
plcrx,excepted_endpoints,22500
plcrx,exceptions,17
plcrx,hold_slack_ns,0.030894
plcrx,max_delays_ns,151.04
plcrx,period_ns,8.68
plcrx,power_mw,50.5297
plcrx,setup_slack_ns,0.183167
plcrx,synth_cells,34159
plcrx,timed_endpoints,67868
plcrx,wire_length_um,2.37104e+06
