name,figure,value
seacoast_cfw,bench_cycles,3356
seacoast_cfw,bench_latency_cycles,29
seacoast_cfw,bench_pixels_per_kcycle,250
seacoast_cfw,cell_area_um2,832777
seacoast_cfw,core_area_um2,2.48961e+06
seacoast_cfw,die_area_um2,2.63227e+06
seacoast_cfw,excepted_endpoints,1158
seacoast_cfw,exceptions,16
seacoast_cfw,hold_slack_ns,0.035716
seacoast_cfw,max_delays_ns,7.5
seacoast_cfw,period_ns,7.518
seacoast_cfw,pixel_rate_mpps,33.2535
seacoast_cfw,power_mw,57.0516
seacoast_cfw,setup_slack_ns,0.094322
seacoast_cfw,synth_cells,42322
seacoast_cfw,timed_endpoints,26786
seacoast_cfw,wire_length_um,2.68056e+06
