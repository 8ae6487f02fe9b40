# Stream pins of the ECO revision

source eco/session.tcl
open_eco_database $base_dir/final.odb
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/pins_summary.txt
file delete $summary

# Time the base at the revised budgets
read_corner_parasitics $base_dir/final
report_slack pins "Base, extracted, revised budgets" $summary
report_port_slack pins "Base ports, revised budgets" $summary

# Find the stream pins, in the team's order
source flow/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_pins [lsearch -all -inline -glob $stream_pins m_axis_*]
set stream_bterms {}
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    dict set stream_bterms [$bterm getName] $bterm
  }
}
if {[llength $moved_pins] != 35 || [lsort [dict keys $stream_bterms]] ne [lsort $moved_pins]} {
  error "pins: the ports m_axis_* are [lsort [dict keys $stream_bterms]], not the 35 stream pins of flow/pins.tcl"
}

# Find the free strip east of the north macro row
set core [$block getCoreArea]
set die [$block getDieArea]
set strip_x0 [expr {[$die xMax] * 2 / 3}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] >= [$core yMax] - $dbu} {
    set strip_x0 [expr {max($strip_x0, [$box xMax] + round($macro_halo * $dbu))}]
  }
}
set strip_x1 [$core xMax]
puts [format "pins: free strip on the north edge from x %.2f to %.2f um" \
  [expr {double($strip_x0) / $dbu}] [expr {double($strip_x1) / $dbu}]]

# Move the stream pins to the north edge, west to east
# Each pin is a Metal2 shape of 0.2 x 0.8 um at the die edge, centred on a
# Metal2 track, like the north pins of the base.
set layer [[[ord::get_db] getTech] findLayer Metal2]
set pitch [expr {round($track_pitch_x * $dbu)}]
set step [expr {double($strip_x1 - $strip_x0) / ([llength $moved_pins] - 1)}]
set pins_before [net_pins]
global_route -start_incremental
set placed {}
set index 0
foreach name $moved_pins {
  set bterm [dict get $stream_bterms $name]
  set x [expr {int(ceil(($strip_x0 + $index * $step) / $pitch) * $pitch)}]
  if {$x > $strip_x1} {
    set x [expr {$x - $pitch}]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 800}] [expr {$x + 100}] [$die yMax]
  $bpin setPlacementStatus FIRM
  lappend placed [expr {double($x) / $dbu}]
  incr index
}
puts [format "pins: %d stream pins on the north edge from x %.2f to %.2f um, %.2f um apart" \
  [llength $placed] [lindex $placed 0] [lindex $placed end] [expr {$step / $dbu}]]

# Route the stream nets to their new pins
clear_changed_wires pins $pins_before
global_route -end_incremental -congestion_report_file $report_dir/pins_congestion.rpt
set violations [route_changed_nets pins]

# Fill the gaps that antenna repair left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set out [open $summary a]
puts $out "Detailed route: $violations"
close $out
report_design_area

save_stage pins
