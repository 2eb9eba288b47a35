name,figure,value
bisha_dpd,bench_actuator_latency,18
bisha_dpd,bench_lms_cycles,512
bisha_dpd,bench_samples_per_kcycle,1000
bisha_dpd,cell_area_um2,7954.1
bisha_dpd,core_area_um2,16313.2
bisha_dpd,die_area_um2,17006.8
bisha_dpd,excepted_endpoints,839
bisha_dpd,exceptions,14
bisha_dpd,hold_slack_ns,0.005302
bisha_dpd,max_delays_ns,0.8138
bisha_dpd,multicycles,22
bisha_dpd,period_ns,0.8138
bisha_dpd,power_mw,56.4064
bisha_dpd,setup_slack_ns,0.002301
bisha_dpd,synth_cells,57874
bisha_dpd,timed_endpoints,27299
bisha_dpd,wire_length_um,266292
