name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.10029e+06
xsenc,core_area_um2,5.01694e+06
xsenc,core_aspect,3.00195
xsenc,die_area_um2,5.13148e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.031971
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,69.3892
xsenc,setup_slack_ns,0.666691
xsenc,synth_cells,41715
xsenc,timed_endpoints,39199
xsenc,wire_length_um,3.21507e+06
