# Timing repair on the routed database

source flow/corners.tcl
set ::clock_tree_built 1
open_stage route
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/repair_summary.txt
file delete $summary

# Time the routed design on extracted parasitics
# The parasitics come from a session of their own (flow/extract.tcl).
read_corner_parasitics $build_dir/route
report_slack repair "Routed, extracted, before repair" $summary

# Note where every net's pins stand
# A net whose pins were moved, added or removed by the repair loses its
# wires, so that the router connects it again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set net_pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend net_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend net_pins [$bterm getName]
    }
    dict set pins [$net getName] [lsort $net_pins]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup and hold
# The setup margin is small, because the parasitics are those of sign-off's
# corners. The hold margin of 0.06 ns covers the rerouting of the changed
# nets here and in the slew stage, which took up to 0.019 ns of hold slack
# in earlier routes. The fillers come out first to leave room for new cells.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03 -repair_tns 100
end_sram_inputs repair 80 0.48
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 5
end_sram_inputs repair 80 0.48
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 5

# Legalize the new and resized cells only
# Every other cell is locked, so its wires stay valid.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clear the wires of every changed net
set changed 0
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "repair: $changed nets changed and are routed again"
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt

# Route the changed nets
utl::teeStringBegin
detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]

# Repair antennas left by the new wires
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "repair: antenna repair, round $round"
  repair_antennas sg13g2_antennanp
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
  set route_log [utl::teeStringEnd]
}
check_antennas -report_file $report_dir/repair_antennas.rpt

# Fill the gaps again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set violations [regexp -all -inline -line {Number of violations = [0-9]+} $route_log]
puts "repair: [lindex $violations end] after the last detailed route"
set out [open $summary a]
puts $out "Detailed route: [lindex $violations end]"
close $out
report_design_area

save_stage repair
