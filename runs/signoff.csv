name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.1524e+06
xsenc,core_area_um2,5.01694e+06
xsenc,core_aspect,3.00195
xsenc,die_area_um2,5.13148e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.052226
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,75.2069
xsenc,setup_slack_ns,0.381045
xsenc,synth_cells,44067
xsenc,timed_endpoints,40979
xsenc,wire_length_um,3.2986e+06
xsenc_eco,bench_line_cycles,1100
xsenc_eco,cell_area_um2,1.15242e+06
xsenc_eco,changed_cells,2
xsenc_eco,core_area_um2,5.01694e+06
xsenc_eco,core_aspect,3.00195
xsenc_eco,die_area_um2,5.13148e+06
xsenc_eco,excepted_endpoints,286
xsenc_eco,exceptions,19
xsenc_eco,hold_slack_ns,0.052229
xsenc_eco,max_delays_ns,8
xsenc_eco,period_ns,8.0808
xsenc_eco,power_mw,75.2285
xsenc_eco,setup_slack_ns,0.381045
xsenc_eco,synth_cells,44067
xsenc_eco,timed_endpoints,40979
xsenc_eco,wire_length_um,3.31459e+06
