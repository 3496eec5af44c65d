name,figure,value
plcrx,bench_lost_samples,0
plcrx,bench_sample_cycles,72
plcrx,bench_virus_end_ns,1.18702e+06
plcrx,bench_virus_search_end_ns,886198
plcrx,bench_virus_search_start_ns,726204
plcrx,bench_virus_start_ns,1.02703e+06
plcrx,cell_area_um2,683729
plcrx,core_area_um2,2.18229e+06
plcrx,die_area_um2,4.88852e+06
plcrx,excepted_endpoints,21120
plcrx,exceptions,19
plcrx,hold_slack_ns,0.161591
plcrx,max_delays_ns,191.04
plcrx,period_ns,8.68
plcrx,power_mw,39.5728
plcrx,setup_slack_ns,0.380473
plcrx,synth_cells,30138
plcrx,timed_endpoints,73024
plcrx,wire_length_um,2.50067e+06
plcrx8,bench_lost_samples,0
plcrx8,bench_sample_cycles,72
plcrx8,bench_virus_end_ns,1.78783e+06
plcrx8,bench_virus_search_end_ns,1.15369e+06
plcrx8,bench_virus_search_start_ns,940362
plcrx8,bench_virus_start_ns,1.5745e+06
plcrx8,cell_area_um2,820668
plcrx8,core_area_um2,2.68844e+06
plcrx8,die_area_um2,5.63113e+06
plcrx8,excepted_endpoints,24744
plcrx8,exceptions,19
plcrx8,hold_slack_ns,0.157627
plcrx8,max_delays_ns,191.04
plcrx8,period_ns,8.68
plcrx8,power_mw,49.8242
plcrx8,setup_slack_ns,0.277834
plcrx8,synth_cells,35567
plcrx8,timed_endpoints,86869
plcrx8,wire_length_um,2.81961e+06
