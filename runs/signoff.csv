name,figure,value
sataran_sme,bench_lane_frame_cycles,266
sataran_sme,cell_area_um2,20649.6
sataran_sme,core_area_um2,123872
sataran_sme,die_area_um2,127281
sataran_sme,excepted_endpoints,3980
sataran_sme,exceptions,18
sataran_sme,hold_slack_ns,0.012598
sataran_sme,max_delays_ns,0.9
sataran_sme,period_ns,0.952
sataran_sme,power_mw,230.912
sataran_sme,setup_slack_ns,-0.112196
sataran_sme,synth_cells,66379
sataran_sme,timed_endpoints,156090
sataran_sme,wire_length_um,2.49615e+06
sme_lane,bench_lane_frame_cycles,266
sme_lane,cell_area_um2,5024.46
sme_lane,core_area_um2,5236.38
sme_lane,die_area_um2,5563.9
sme_lane,excepted_endpoints,10828
sme_lane,exceptions,39
sme_lane,hold_slack_ns,0.012715
sme_lane,max_delays_ns,0.9
sme_lane,period_ns,0.952
sme_lane,power_mw,7.31953
sme_lane,setup_slack_ns,0.098405
sme_lane,synth_cells,22342
sme_lane,timed_endpoints,41130
sme_lane,wire_length_um,144803
