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
