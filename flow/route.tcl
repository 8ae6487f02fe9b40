# Global and detailed routing

source flow/corners.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/route_summary.txt
file delete $summary

# Global route
# Metal2 and Metal3 carry most of the cells' pins, so they keep the larger
# share of their tracks in reserve. This halved detailed routing on IHP
# blocks of this size against a flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose} message]} {
  save_stage grt_failed
  error "route: global route failed, see $report_dir/route_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_slack route "Global route, before repair" $summary

# Repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Protect long nets against antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slack route "Global route, after repair" $summary
report_sram_reads route "SRAM read data at slow, global route" $summary
save_stage grt

# Stop ahead of detailed routing unless timing is nearly met
# Detailed routing takes most of the run, so it starts only from a global
# route within 3% of the period on setup and within 0.1 ns on hold. The
# repair stage fixes hold misses of that size on the routed database. In
# the run of 360e076 hold repair here reached +0.050 ns at fast, and the
# incremental route and antenna repair after it left four scan paths into
# the gated wavelet trees at -0.042 ns. A second hold repair after the
# antenna repair stopped with EST-0104 (inconsistent parasitics state).
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
puts [format "route: worst setup %.3f ns, worst hold %.3f ns at global route" \
  [expr {$setup_worst * 1e9}] [expr {$hold_worst * 1e9}]]
if {$setup_worst < -0.24e-9 || $hold_worst < -0.10e-9} {
  error "route: timing is not nearly met at global route, detailed routing not started"
}

# Detailed route
# The layers are those of set_routing_layers, Metal2 to Metal5 for signals,
# and the router reaches the cells' pins on Metal1.
utl::teeStringBegin
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set route_log [utl::teeStringEnd]

# Repair antennas left by detailed routing
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "route: antenna repair, round $round"
  repair_antennas sg13g2_antennanp
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set route_log [utl::teeStringEnd]
}
check_antennas -report_file $report_dir/route_antennas.rpt

# Fill the gaps with plain fill cells
# Decap cells break the kit's M1.b rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set violations [regexp -all -inline -line {Number of violations = [0-9]+} $route_log]
puts "route: [lindex $violations end] after the last detailed route"
set out [open $summary a]
puts $out "Detailed route: [lindex $violations end]"
close $out
report_design_area

save_stage route
