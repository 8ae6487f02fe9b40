# Slew repair on the repaired database

source flow/corners.tcl
set ::clock_tree_built 1
open_stage repair
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set summary $report_dir/slew_summary.txt
file delete $summary

# Time the repaired design on its extracted parasitics
# Hold repair in the repair stage drove some SRAM data pins through delay
# cells on nets that had no parasitics yet, and their slew came out over the
# macros' 0.595 ns limit once routed. With every net extracted,
# repair_design sees them.
read_corner_parasitics $build_dir/repair
report_slack slew "Repaired, extracted, before slew repair" $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/slew_before.rpt

# Buffer SRAM inputs whose extracted slew is near the macros' limit
# The macros' Liberty limits input slew to 0.595 ns at the slow corner. Long
# nets from the logic to the bottom edge reach 0.71 ns once extracted, and
# repair_design judges them on its own estimate and leaves them. Each net
# whose extracted slew at an SRAM input exceeds the target gets one buffer
# beside that macro's pins, so the long wire ends on a standard-cell input
# (limit 2.5 ns) and the macro pin is driven over a few microns. These pins
# had over 3 ns of setup slack in the second route (a pin with under 1 ns
# is left alone), and the buffer's delay adds to their hold slack.
set sram_slew_target 0.48
set sram_slew_setup_floor 1.0

proc buffer_sram_inputs {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $target} continue
      # The buffer costs a few hundred picoseconds: leave a pin with little
      # setup slack to the report
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path ne "" && [get_property $path slack] < $::sram_slew_setup_floor} {
        puts [format "slew: %s at %.3f ns left unbuffered, setup slack %.3f ns" \
          [get_full_name $pin] $slew [get_property $path slack]]
        continue
      }
      dict lappend groups [list [$net getName] [$inst getName]] [list $pin $iterm $slew]
    }
  }
  set count 0
  dict for {key members} $groups {
    lassign $key net_name inst_name
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    # Place the buffer just outside the macro edge nearest its pins
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin iterm slew
      lappend pins $pin
      set pin_box [$iterm getBBox]
      set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      puts [format "slew: %s at %.3f ns, buffered" [get_full_name $pin] $slew]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set gap [expr {3.0 * $dbu}]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    if {[llength $pins] == 1} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
        -buffer_name sram_slew -net_name sram_slew_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -location $location \
        -buffer_name sram_slew -net_name sram_slew_net
    }
    incr count
  }
  puts "slew: $count buffers at SRAM inputs over $target ns"
}

# Buffer register clock pins far out on a trunk net
# The tree builder hangs a few registers on upper-level nets, hundreds of
# microns from the buffer. One of those (a link_clk register 273 um from a
# level-3 buffer) read 166 ps of clock slew at the typical corner, over the
# 150 ps limit, and 212 ps at the slow corner, where every leaf register
# reads under 100 ps. Each register clock pin over the target at the slow
# corner gets its own buffer of the tree's kind beside it.
set clock_slew_target 0.15

proc buffer_far_clock_pins {target} {
  set block [ord::get_db_block]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $target} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [lmap v [$inst getLocation] {expr {$v / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
      -buffer_name clock_slew -net_name clock_slew_net
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $net setSigType CLOCK
    puts [format "slew: clock pin %s at %.3f ns, buffered on %s" [get_full_name $pin] $slew [$net getName]]
    incr count
  }
  puts "slew: $count buffers at register clock pins over $target ns"
}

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

# Repair slew, capacitance and fanout only
remove_fillers
global_route -start_incremental
buffer_sram_inputs $sram_slew_target
buffer_far_clock_pins $clock_slew_target
repair_design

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
