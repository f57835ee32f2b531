name,figure,value
qrec,bench_events_per_us,60.0024
qrec,cell_area_um2,800889
qrec,core_area_um2,4.37788e+06
qrec,die_area_um2,4.47592e+06
qrec,excepted_endpoints,7036
qrec,exceptions,19
qrec,hold_slack_ns,0.067449
qrec,max_delays_ns,115.133
qrec,period_ns,8.333
qrec,power_mw,56.4004
qrec,setup_slack_ns,1.41155
qrec,synth_cells,30922
qrec,timed_endpoints,39420
qrec,wire_length_um,3.06722e+06
qrec-holdoff,bench_events_per_us,60.0024
qrec-holdoff,cell_area_um2,805525
qrec-holdoff,core_area_um2,4.37788e+06
qrec-holdoff,die_area_um2,4.47592e+06
qrec-holdoff,eco_cells,209
qrec-holdoff,excepted_endpoints,7046
qrec-holdoff,exceptions,19
qrec-holdoff,hold_slack_ns,0.067637
qrec-holdoff,max_delays_ns,115.133
qrec-holdoff,period_ns,8.333
qrec-holdoff,power_mw,56.9021
qrec-holdoff,setup_slack_ns,1.41156
qrec-holdoff,synth_cells,31372
qrec-holdoff,timed_endpoints,39733
qrec-holdoff,wire_length_um,3.13605e+06
