# Timing repair of the ECO revision

source eco/session.tcl
open_eco_database $build_dir/pins.odb
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/repair_summary.txt
file delete $summary

# Time the moved pins on extracted parasitics
read_corner_parasitics $build_dir/pins
report_slack repair "Pins moved, extracted, revised budgets" $summary
report_port_slack repair "Ports with the pins moved, revised budgets" $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/repair_before.rpt

# Note the cells and nets before repair
set block [ord::get_db_block]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold at both corners
# No margin is added, because every path of the base meets its budget and
# a margin would resize cells far from the stream ports. The repairs leave
# clock nets alone. No buffer of the base is removed, so that every cell of
# the base keeps its place, as the frozen placement requires.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -max_buffer_percent 1

# Legalize the new and resized cells only
# Every other cell is locked, so its wires stay valid.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
puts "repair: [dict size $changed_cells] cells added or resized"
if {[dict size $changed_cells]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the changed nets
set changed_nets [clear_changed_wires repair $pins_before]
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
set violations "no net changed, no routing"
if {$changed_nets} {
  set violations [route_changed_nets repair]
}

# Fill the gaps again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set out [open $summary a]
puts $out "Cells added or resized: [dict size $changed_cells]"
puts $out "Detailed route: $violations"
close $out
report_design_area

save_stage repair
