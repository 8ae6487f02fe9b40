# Slew and last timing repair on the repaired database

source flow/corners.tcl
set ::clock_tree_built 1
open_stage repair
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/slew_summary.txt
file delete $summary

# Time the repaired design on its extracted parasitics
# New nets of the repair stage had no parasitics of their own when it
# judged them. With every net extracted, repair_design sees them all.
read_corner_parasitics $build_dir/repair
report_slack slew "Repaired, extracted, before slew repair" $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/slew_before.rpt

# Buffer SRAM inputs whose extracted slew is near the macros' limit
# The tree and repair stages end every long SRAM input net on a buffer at
# the macro, judged on their own parasitics. Here every net is extracted,
# and a pin still over 80% of the 0.595 ns limit gets its buffer now.
set sram_slew_target 0.48

# Note where every net's pins stand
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

# Repair slew, capacitance and fanout
remove_fillers
global_route -start_incremental
end_sram_inputs slew 1e9 $sram_slew_target
repair_design

# Repair setup and hold once more on the extracted parasitics
# The repair stage meets its setup margin of 0.03 ns on parasitics that its
# own reroute then changes. In the run of ceefb37 one bp_coder path behind
# a chain of fanout buffers went from the margin to -0.091 ns at slow once
# the changed nets were routed and extracted. The margins here cover this
# stage's own reroute, which touches far fewer nets.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 2

# Legalize the new and resized cells only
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
puts "slew: $changed nets changed and are routed again"
global_route -end_incremental -congestion_report_file $report_dir/slew_congestion.rpt

# Route the changed nets
utl::teeStringBegin
detailed_route -output_drc $report_dir/slew_drc.rpt -verbose 1
set route_log [utl::teeStringEnd]

# Repair antennas left by the new wires
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "slew: antenna repair, round $round"
  repair_antennas sg13g2_antennanp
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/slew_drc.rpt -verbose 1
  set route_log [utl::teeStringEnd]
}
check_antennas -report_file $report_dir/slew_antennas.rpt

# Fill the gaps again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

set violations [regexp -all -inline -line {Number of violations = [0-9]+} $route_log]
puts "slew: [lindex $violations end] after the last detailed route"
set out [open $summary a]
puts $out "Detailed route: [lindex $violations end]"
close $out
report_design_area

save_stage slew
