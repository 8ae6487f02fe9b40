name,figure,value
xsenc,bench_line_cycles,1100
xsenc,cell_area_um2,1.10354e+06
xsenc,core_area_um2,5.01756e+06
xsenc,core_aspect,3.00232
xsenc,die_area_um2,5.13211e+06
xsenc,excepted_endpoints,286
xsenc,exceptions,19
xsenc,hold_slack_ns,0.043792
xsenc,max_delays_ns,8
xsenc,period_ns,8.0808
xsenc,power_mw,69.0437
xsenc,setup_slack_ns,0.083332
xsenc,synth_cells,42054
xsenc,timed_endpoints,39129
xsenc,wire_length_um,3.21365e+06
