name,figure,value
plcrx,bench_lost_samples,0
plcrx,bench_sample_cycles,72
plcrx,bench_virus_end_ns,1.05441e+06
plcrx,bench_virus_start_ns,988694
plcrx,cell_area_um2,661068
plcrx,core_area_um2,2.18229e+06
plcrx,die_area_um2,4.88852e+06
plcrx,excepted_endpoints,22492
plcrx,exceptions,18
plcrx,hold_slack_ns,0.072039
plcrx,max_delays_ns,151.04
plcrx,period_ns,8.68
plcrx,power_mw,50.6183
plcrx,setup_slack_ns,0.197734
plcrx,synth_cells,34056
plcrx,timed_endpoints,67872
plcrx,wire_length_um,2.48227e+06
