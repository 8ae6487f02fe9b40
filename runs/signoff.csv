name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.11144e+06
xsenc,core_area_um2,5.01694e+06
xsenc,core_aspect,3.00195
xsenc,die_area_um2,5.13148e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.061377
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,69.5234
xsenc,setup_slack_ns,0.299095
xsenc,synth_cells,42054
xsenc,timed_endpoints,39129
xsenc,wire_length_um,3.22625e+06
xsenc_eco,bench_line_cycles,1100
xsenc_eco,cell_area_um2,1.11144e+06
xsenc_eco,changed_cells,0
xsenc_eco,core_area_um2,5.01694e+06
xsenc_eco,core_aspect,3.00195
xsenc_eco,die_area_um2,5.13148e+06
xsenc_eco,excepted_endpoints,286
xsenc_eco,exceptions,19
xsenc_eco,hold_slack_ns,0.061377
xsenc_eco,max_delays_ns,8
xsenc_eco,period_ns,8.0808
xsenc_eco,power_mw,69.5476
xsenc_eco,setup_slack_ns,0.299095
xsenc_eco,synth_cells,42054
xsenc_eco,timed_endpoints,39129
xsenc_eco,wire_length_um,3.24153e+06
xsenc_eco_frame_done,bench_line_cycles,1100
xsenc_eco_frame_done,cell_area_um2,1.112e+06
xsenc_eco_frame_done,changed_cells,0
xsenc_eco_frame_done,core_area_um2,5.01694e+06
xsenc_eco_frame_done,core_aspect,3.00195
xsenc_eco_frame_done,die_area_um2,5.13148e+06
xsenc_eco_frame_done,excepted_endpoints,286
xsenc_eco_frame_done,exceptions,19
xsenc_eco_frame_done,hold_slack_ns,0.061377
xsenc_eco_frame_done,max_delays_ns,8
xsenc_eco_frame_done,period_ns,8.0808
xsenc_eco_frame_done,power_mw,69.5629
xsenc_eco_frame_done,setup_slack_ns,0.264524
xsenc_eco_frame_done,synth_cells,42078
xsenc_eco_frame_done,timed_endpoints,39146
xsenc_eco_frame_done,wire_length_um,3.24549e+06
xsenc_frame_done,bench_line_cycles,1100
xsenc_frame_done,cell_area_um2,1.112e+06
xsenc_frame_done,changed_cells,37
xsenc_frame_done,core_area_um2,5.01694e+06
xsenc_frame_done,core_aspect,3.00195
xsenc_frame_done,die_area_um2,5.13148e+06
xsenc_frame_done,excepted_endpoints,286
xsenc_frame_done,exceptions,19
xsenc_frame_done,hold_slack_ns,0.061377
xsenc_frame_done,max_delays_ns,8
xsenc_frame_done,period_ns,8.0808
xsenc_frame_done,power_mw,69.5387
xsenc_frame_done,setup_slack_ns,0.264524
xsenc_frame_done,synth_cells,42078
xsenc_frame_done,timed_endpoints,39146
xsenc_frame_done,wire_length_um,3.23021e+06
