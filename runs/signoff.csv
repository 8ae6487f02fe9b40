name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.15575e+06
xsenc,core_area_um2,5.01694e+06
xsenc,core_aspect,3.00195
xsenc,die_area_um2,5.13148e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.051379
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,75.433
xsenc,setup_slack_ns,0.440573
xsenc,synth_cells,44057
xsenc,timed_endpoints,40979
xsenc,wire_length_um,3.30424e+06
xsenc_eco,bench_line_cycles,1100
xsenc_eco,cell_area_um2,1.15575e+06
xsenc_eco,changed_cells,0
xsenc_eco,core_area_um2,5.01694e+06
xsenc_eco,core_aspect,3.00195
xsenc_eco,die_area_um2,5.13148e+06
xsenc_eco,excepted_endpoints,286
xsenc_eco,exceptions,19
xsenc_eco,hold_slack_ns,0.051379
xsenc_eco,max_delays_ns,8
xsenc_eco,period_ns,8.0808
xsenc_eco,power_mw,75.4533
xsenc_eco,setup_slack_ns,0.440573
xsenc_eco,synth_cells,44057
xsenc_eco,timed_endpoints,40979
xsenc_eco,wire_length_um,3.31949e+06
