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

# Open the routed design for changes
remove_fillers
global_route -start_incremental

# Trim the core_clk skew on the extracted tree
# The tree stage judges skew on placement estimates. At bcc2fe1 it read
# 0.620 ns of core_clk skew at slow and the routed database 0.780 ns: the
# register tree's subtree of the out_fifo queue ended at 2.341 ns behind
# eleven buffers, and the shallow tree under bp_coder's settings gate began
# at 1.561 ns. Here, on extracted parasitics, the subtree that holds the
# latest sink is hung one level higher when that narrows the spread, and
# the clock gate above the earliest sink gets the delay cell that narrows it
# most. Every sink stays on its leaf net, and the reroute below routes the
# changed nets.
set skew_goal 0.50
set skew_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd2_1}

proc skew_arrival {iterm} {
  set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc skew_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Collect each sink of a clock with its arrival and the tree nodes above it
proc skew_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && (![$master isSequential] || [string match sg13g2_slgcp* [$master getName]])} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq ""} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
      set time [skew_arrival $iterm]
      if {$time eq ""} continue
      set chain {}
      set net [$iterm getNet]
      while {[set driver [skew_driver $net]] ne ""} {
        set node [$driver getInst]
        lappend chain [$node getName]
        set input [skew_input $node]
        if {$input eq ""} break
        set net [$input getNet]
      }
      lappend sinks [list $time $chain]
    }
  }
  return $sinks
}

# Spread of the sinks, with those below one node shifted
proc skew_spread {sinks {node ""} {shift 0.0}} {
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    lassign $sink time chain
    if {$node ne "" && $node in $chain} {
      set time [expr {$time + $shift}]
    }
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list $low $high [expr {$high - $low}]]
}

set block [ord::get_db_block]
foreach clock {core_clk} {
  set sinks [skew_sinks $clock]
  lassign [skew_spread $sinks] low high spread
  puts [format "slew: %s skew %.3f ns at slow before trimming, %.3f to %.3f ns over %d sinks" $clock $spread $low $high [llength $sinks]]

  # Hang the latest subtree one level higher
  # Each buffer on the latest sink's chain is tried with its parent's stage
  # delay taken off its subtree, and the best one is reconnected to the
  # net above its parent.
  set latest [lindex [lsort -real -index 0 -decreasing $sinks] 0 1]
  set best ""
  set best_spread $spread
  for {set index 0} {$index + 2 < [llength $latest]} {incr index} {
    set node [$block findInst [lindex $latest $index]]
    set parent [$block findInst [lindex $latest [expr {$index + 1}]]]
    if {![string match sg13g2_buf_* [[$node getMaster] getName]] || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} continue
    set parent_in [skew_input $parent]
    set parent_out [$parent findITerm X]
    set stage_delay [expr {[skew_arrival [skew_input $node]] - [skew_arrival $parent_in]}]
    lassign [skew_spread $sinks [$node getName] [expr {-$stage_delay}]] trial_low trial_high trial_spread
    if {$trial_spread < $best_spread - 0.02} {
      set best [list $node $parent $stage_delay]
      set best_spread $trial_spread
    }
  }
  if {$best ne ""} {
    lassign $best node parent stage_delay
    set above [[skew_input $parent] getNet]
    set input [skew_input $node]
    $input disconnect
    $input connect $above
    puts [format "slew: %s hung from %s above %s, %.3f ns earlier, %s skew %.3f ns expected" \
      [$node getName] [$above getName] [$parent getName] $stage_delay $clock $best_spread]
    set sinks [lmap sink $sinks {
      lassign $sink time chain
      if {[$node getName] in $chain} {
        set time [expr {$time - $stage_delay}]
      }
      list $time $chain
    }]
  }

  # Delay the clock gate whose subtree holds the earliest sink
  lassign [skew_spread $sinks] low high spread
  if {$spread <= $skew_goal} continue
  set earliest [lindex [lsort -real -index 0 $sinks] 0 1]
  set gate ""
  foreach name $earliest {
    set inst [$block findInst $name]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    puts [format "slew: %s earliest sink is below no clock gate, skew %.3f ns expected" $clock $spread]
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_box [$gate getBBox]
  set location [list [expr {[$gate_box xMax] / double([$block getDbUnitsPerMicron]) + 2.0}] \
    [expr {[$gate_box yMin] / double([$block getDbUnitsPerMicron])}]]
  set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_skew_delay
  insert_buffer -net [get_full_name [get_nets [string map {\\ {}} [$gate_net getName]]]] -buffer_cell [lindex $skew_delay_cells 0] \
    -buffer_name $name -location $location
  set created [get_cells -quiet ${name}*]
  if {[llength $created] != 1} {
    error "slew: found [llength $created] cells named $name after inserting it"
  }
  set delay_inst [$block findInst [get_full_name $created]]
  foreach iterm [$delay_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  set best_cell ""
  set best_spread $spread
  foreach cell $skew_delay_cells {
    replace_cell $created $cell
    set trial [skew_spread [skew_sinks $clock]]
    puts [format "slew: %s behind %s gives %s skew %.3f ns" $cell [$gate getName] $clock [lindex $trial 2]]
    if {[lindex $trial 2] < $best_spread} {
      set best_cell $cell
      set best_spread [lindex $trial 2]
    }
  }
  if {$best_cell eq ""} {
    error "slew: no delay cell behind [$gate getName] narrows $clock skew"
  }
  replace_cell $created $best_cell
  puts [format "slew: %s (%s) behind %s, %s skew %.3f ns expected" $name $best_cell [$gate getName] $clock $best_spread]
}

# Move registers off clock nets whose routed wire slows their edge
# The tree stage judges clock pin slew on placement estimates. In the build
# of release 1.5 the link_clk register u_out_fifo.segment_last[10] hung on
# a level-3 net whose route went round u_of0 over 1,114 um, and its clock
# pin read 0.259 ns of slew at slow on the extracted tree, where every other
# register read 0.104 ns or less. A register over clock_pin_slew moves to
# the nearest net within clock_pin_reach that a tree buffer on its own net
# drives, if that buffer drives fewer than 8 cells and no SRAM port. Where
# none does, it gets a buffer of its own beside it, fed from the same net,
# as the leaf buffers on that net are. Either way it takes the next level's
# arrival and a fresh edge, and the reroute below routes the changed nets.
set clock_pin_slew 0.12
set clock_pin_reach 100.0
set microns [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/CLK"]]
  if {$pin eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_pin_slew} continue
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance $clock_pin_reach
  foreach iterm [$net getITerms] {
    set child [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$child getMaster] getName]]} continue
    set child_net [[$child findITerm X] getNet]
    if {$child_net eq "NULL" || [llength [$child_net getITerms]] > 8} continue
    set drives_sram 0
    foreach load [$child_net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_sram 1
      }
    }
    if {$drives_sram} continue
    lassign [$child getLocation] child_x child_y
    set distance [expr {(abs($child_x - $x) + abs($child_y - $y)) / $microns}]
    if {$distance < $best_distance} {
      set best $child_net
      set best_distance $distance
    }
  }

  # Give the register its own buffer where no net below has room near it
  if {$best eq ""} {
    set name [string map {. _ \\ {} [ _ ] _ $ _} [$inst getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set best [odb::dbNet_create $block ${name}_net]
    $best setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $best
    set best_distance 0.0
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "slew: %s moved from %s (%.3f ns of clock slew at slow) to %s, %.0f um from its buffer" \
    [$inst getName] [$net getName] $slew [$best getName] $best_distance]
}

# Repair slew, capacitance and fanout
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
