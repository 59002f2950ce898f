name,figure,value
sme_lane,bench_lane_frame_cycles,266
sme_lane,cell_area_um2,4668.34
sme_lane,core_area_um2,4855.14
sme_lane,die_area_um2,5170.65
sme_lane,excepted_endpoints,10472
sme_lane,exceptions,39
sme_lane,hold_slack_ns,0.013959
sme_lane,max_delays_ns,0.9
sme_lane,period_ns,0.952
sme_lane,power_mw,6.29875
sme_lane,setup_slack_ns,0.032736
sme_lane,synth_cells,20736
sme_lane,timed_endpoints,37698
sme_lane,wire_length_um,122983
