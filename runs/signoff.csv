name,figure,value
qrec,bench_events_per_us,60.0024
qrec,cell_area_um2,839804
qrec,core_area_um2,4.37788e+06
qrec,die_area_um2,4.47592e+06
qrec,excepted_endpoints,7114
qrec,exceptions,19
qrec,hold_slack_ns,0.071795
qrec,max_delays_ns,115.133
qrec,period_ns,8.333
qrec,power_mw,47.5611
qrec,setup_slack_ns,1.28766
qrec,synth_cells,32492
qrec,timed_endpoints,39942
qrec,wire_length_um,3.33437e+06
qrec-compact,bench_events_per_us,60.0024
qrec-compact,cell_area_um2,819320
qrec-compact,core_area_um2,3.50016e+06
qrec-compact,die_area_um2,3.60273e+06
qrec-compact,excepted_endpoints,7114
qrec-compact,exceptions,19
qrec-compact,hold_slack_ns,0.067134
qrec-compact,max_delays_ns,115.133
qrec-compact,period_ns,8.333
qrec-compact,power_mw,45.8284
qrec-compact,setup_slack_ns,1.0446
qrec-compact,synth_cells,32492
qrec-compact,timed_endpoints,39622
qrec-compact,wire_length_um,2.51283e+06
qrec-compact-holdoff,bench_events_per_us,60.0024
qrec-compact-holdoff,cell_area_um2,824093
qrec-compact-holdoff,core_area_um2,3.50016e+06
qrec-compact-holdoff,die_area_um2,3.60273e+06
qrec-compact-holdoff,eco_cells,214
qrec-compact-holdoff,excepted_endpoints,7122
qrec-compact-holdoff,exceptions,19
qrec-compact-holdoff,hold_slack_ns,0.06609
qrec-compact-holdoff,max_delays_ns,115.133
qrec-compact-holdoff,period_ns,8.333
qrec-compact-holdoff,power_mw,46.3184
qrec-compact-holdoff,setup_slack_ns,1.04461
qrec-compact-holdoff,synth_cells,32580
qrec-compact-holdoff,timed_endpoints,39934
qrec-compact-holdoff,wire_length_um,2.57477e+06
qrec-holdoff,bench_events_per_us,60.0024
qrec-holdoff,cell_area_um2,844444
qrec-holdoff,core_area_um2,4.37788e+06
qrec-holdoff,die_area_um2,4.47592e+06
qrec-holdoff,eco_cells,206
qrec-holdoff,excepted_endpoints,7124
qrec-holdoff,exceptions,19
qrec-holdoff,hold_slack_ns,0.072587
qrec-holdoff,max_delays_ns,115.133
qrec-holdoff,period_ns,8.333
qrec-holdoff,power_mw,48.0719
qrec-holdoff,setup_slack_ns,1.18401
qrec-holdoff,synth_cells,32580
qrec-holdoff,timed_endpoints,40255
qrec-holdoff,wire_length_um,3.41281e+06
qrec-mask,bench_events_per_us,60.0024
qrec-mask,cell_area_um2,839804
qrec-mask,core_area_um2,4.37788e+06
qrec-mask,die_area_um2,4.47592e+06
qrec-mask,excepted_endpoints,7114
qrec-mask,exceptions,19
qrec-mask,hold_slack_ns,0.071828
qrec-mask,max_delays_ns,115.133
qrec-mask,period_ns,8.333
qrec-mask,power_mw,47.3363
qrec-mask,setup_slack_ns,1.28776
qrec-mask,synth_cells,32426
qrec-mask,timed_endpoints,39942
qrec-mask,wire_length_um,3.33877e+06
