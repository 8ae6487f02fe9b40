name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.15597e+06
xsenc,core_area_um2,5.01694e+06
xsenc,core_aspect,3.00195
xsenc,die_area_um2,5.13148e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.060647
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,75.1973
xsenc,setup_slack_ns,0.375405
xsenc,synth_cells,44011
xsenc,timed_endpoints,40979
xsenc,wire_length_um,3.28607e+06
xsenc_eco,bench_line_cycles,1100
xsenc_eco,cell_area_um2,1.15597e+06
xsenc_eco,changed_cells,0
xsenc_eco,core_area_um2,5.01694e+06
xsenc_eco,core_aspect,3.00195
xsenc_eco,die_area_um2,5.13148e+06
xsenc_eco,excepted_endpoints,286
xsenc_eco,exceptions,19
xsenc_eco,hold_slack_ns,0.060647
xsenc_eco,max_delays_ns,8
xsenc_eco,period_ns,8.0808
xsenc_eco,power_mw,75.2181
xsenc_eco,setup_slack_ns,0.375405
xsenc_eco,synth_cells,44011
xsenc_eco,timed_endpoints,40979
xsenc_eco,wire_length_um,3.30135e+06
