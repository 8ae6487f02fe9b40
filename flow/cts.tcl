# Clock trees and repair

source flow/corners.tcl
open_stage place
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
# The tree builder balances the macros on a tree of their own, which left
# SRAM ports up to 0.36 ns behind their capture flops in trial trees. The
# pins are therefore left out of the build and hung on the register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    dict lappend macro_ports [list [$inst getName] [[$iterm getNet] getName]] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}

# Build the register trees
# IHP's fanout limit of 8 holds on clock nets, so every cluster takes at
# most 8 sinks. The trunk gets a buffer every 300 um, because at 100 um the
# core_clk tree was 20 stages deep with 3.3 ns of insertion at slow. The
# ODB-0445 crash in repair_timing after the tree is avoided by building
# without non-default rules.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move far sinks and buffers to a nearer net of the same tree level
# The clustering leaves a few registers on a buffer far away. In the routed
# database of commit a30f8e4 a core_clk register hung 447 um from its leaf
# buffer and a link_clk register 273 um from a level-3 buffer, and their
# clock pins read 0.155 and 0.211 ns of slew at slow, where every other pin
# read under 0.10 ns. The same happens one level up: in a trial tree two
# leaf buffers in the north-east corner hung 860 um from their parent and
# arrived 0.46 ns after it, which made the latest core_clk sinks. A
# register more than far_sink from its driver, or a tree buffer more than
# far_node (the trunk's buffer spacing), moves to the nearest net of the
# same tree, at the same depth, that drives fewer than 8 cells and stands
# at most half as far, so it keeps the arrival of its level. Where none
# does, a register more than far_own away gets a copy of its own buffer
# beside it, fed from the same parent net.
set far_sink 100.0
set far_node 300.0
set far_own 200.0

# A tree is named by the net of its first buffer below the clock's root
# or gate, because the register and gate trees of core_clk share a root
proc tree_position {net} {
  set depth 0
  set first [$net getName]
  while {1} {
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $first $depth]
    }
    set first [$net getName]
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

# Loads of a tree net that may move, with the distance each may stand
proc movable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      lappend loads [list $iterm $::far_sink]
    } elseif {$pin_name eq "A" && [is_tree_buffer $inst]} {
      lappend loads [list $iterm $::far_node]
    }
  }
  return $loads
}

proc distance {first second} {
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / double($::dbu)}]
}

# Split long tree nets in two
# In the routed database of release 1.0 the latest core_clk registers hung
# below a level-7 buffer whose seven leaf buffers spread over 1.2 mm of the
# south precinct buffer channel. The wire took 0.13 ns at slow and its slow
# edge added 0.07 ns to each leaf buffer. A tree net with three or more loads
# whose pins span more than split_length is therefore split along its longer
# side. A copy of its driver, fed from the same parent net, takes the far
# half, and each driver stands at the centre of its half. A parent that
# already drives 8 cells is left alone, and so is a parent driven by a clock
# gate: the kit's only size (sg13g2_slgcp_1) took 0.62 ns, against 0.22 ns,
# when a split left it driving two buffers 450 um apart.
set split_length 600.0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![is_tree_buffer $driver]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 3} continue
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) <= $split_length} continue
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getITerms]] > 8} continue
  set parent_driver [driver_of $parent]
  if {$parent_driver eq "" || ![is_tree_buffer $parent_driver]} continue

  # Order the loads along the longer side and cut in the middle
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lmap load $loads {list $load {*}[lrange [$load getAvgXY] 1 2]}]]
  set half [expr {[llength $ordered] / 2}]
  set near [lrange $ordered 0 [expr {$half - 1}]]
  set far [lrange $ordered $half end]
  set name [$driver getName]_split
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm X] connect $copy_net
  foreach entry $far {
    set load [lindex $entry 0]
    $load disconnect
    $load connect $copy_net
  }
  foreach {inst group} [list $driver $near $copy $far] {
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
  puts [format "cts: %s split, %.0f um across %d loads, %s takes %d" [$net getName] \
    [expr {([$box dx] + [$box dy]) / double($dbu)}] [llength $loads] $name [llength $far]]
  incr split_nets
}
puts "cts: $split_nets long tree nets split"
estimate_parasitics -placement

set levels {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  dict lappend levels [tree_position $net] $net
}
set moved 0
set split 0
dict for {position nets} $levels {
  foreach net $nets {
    set driver_pin [[driver_of $net] findITerm X]
    foreach entry [movable_loads $net] {
      lassign $entry load limit
      set gap [distance $driver_pin $load]
      if {$gap <= $limit} continue
      set load_name [[$load getInst] getName]
      set best ""
      foreach other $nets {
        if {$other eq $net || [llength [$other getITerms]] > 8} continue
        set other_gap [distance [[driver_of $other] findITerm X] $load]
        if {$other_gap < $gap / 2 && ($best eq "" || $other_gap < $best_gap)} {
          set best $other
          set best_gap $other_gap
        }
      }
      if {$best ne ""} {
        $load disconnect
        $load connect $best
        puts [format "cts: %s moved from %s (%.0f um) to %s (%.0f um)" $load_name [$net getName] $gap \
          [$best getName] $best_gap]
        incr moved
        continue
      }

      # Give a register a buffer of its own, fed like its old one
      if {$limit == $far_node || $gap <= $far_own} continue
      set leaf [driver_of $net]
      set parent [[$leaf findITerm A] getNet]
      if {[llength [$parent getITerms]] > 8} {
        puts [format "cts: %s stays %.0f um from its clock buffer, no room at its level" $load_name $gap]
        continue
      }
      set name [$leaf getName]_far_$split
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set far_net [odb::dbNet_create $block ${name}_net]
      $far_net setSigType CLOCK
      lassign [$load getAvgXY] found load_x load_y
      $buffer setLocation $load_x $load_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $far_net
      $load disconnect
      $load connect $far_net
      puts [format "cts: %s, %.0f um from %s, gets %s fed from %s" $load_name $gap [$net getName] $name \
        [$parent getName]]
      incr split
    }
  }
}
puts "cts: $moved far sinks and buffers moved, $split registers given a buffer of their own"

# Move a tree buffer to its loads where none stands near it
# In the run of 4f1e3dc a level-7 buffer stood in the channel between the
# FIFO SRAMs, 850 um from its six leaf buffers in the north-east corner,
# and drove 0.273 pF of wire; its registers were the latest core_clk sinks.
# Such a buffer moves to the centre of its loads, so that one wire from its
# parent replaces the six long ones. Trunk buffers, which drive one or two
# loads at a set spacing, stay.
set relocated 0
dict for {position nets} $levels {
  foreach net $nets {
    set driver [driver_of $net]
    set output [$driver findITerm X]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 3} continue
    set near 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      if {[distance $output $load] <= $far_node} {
        incr near
      }
    }
    if {$near} continue
    set centre_x [expr {round(double($sum_x) / [llength $loads])}]
    set centre_y [expr {round(double($sum_y) / [llength $loads])}]
    lassign [$driver getLocation] old_x old_y
    $driver setLocation $centre_x $centre_y
    puts [format "cts: %s moved %.0f um to the centre of its %d loads" [$driver getName] \
      [expr {(abs($centre_x - $old_x) + abs($centre_y - $old_y)) / double($dbu)}] [llength $loads]]
    incr relocated
  }
}
puts "cts: $relocated tree buffers moved to their loads"
estimate_parasitics -placement

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Hang every SRAM port on the register tree
# Each port gets a buffer of its own near its clock pin. The buffer is fed
# from the tree node above the leaf of its earliest flop, and moved up one
# node at a time until the port arrives no more than 0.03 ns after that
# flop at the slow corner, and no more than 0.05 ns after it on the early
# arrivals, which are the fast corner's. A port may trail its flops by up to
# 0.10 ns on the final database, a bound derived from its read setup slack
# and input hold in the implementation guide, and the remainder covers the
# move to routed wires. A node that already drives 8 cells is passed over,
# since the kit's fanout limit of 8 holds on clock nets. The flops are the
# capture flops of the read data, or for a write port on another clock, the
# flops that drive its address and data.
set macro_lead -0.03
set macro_fast_lead -0.05
set macro_lead_max 0.06
set macro_trims 4
set macro_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set macro_trims_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The timer must be brought up to date before arrivals are read
proc clock_arrival {iterm {min_max max}} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Lead of a port over its earliest flop, late arrivals and early arrivals
proc port_leads {macro pins flops} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set port [$macro findITerm [lindex $pins 0]]
  set late [expr {[tcl::mathfunc::min {*}[lmap flop $flops {clock_arrival $flop}]] - [clock_arrival $port]}]
  set early [expr {[tcl::mathfunc::min {*}[lmap flop $flops {clock_arrival $flop min}]] - [clock_arrival $port min]}]
  return [list $late $early]
}

proc clock_iterm {inst} {
  set iterm [$inst findITerm CLK]
  return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# The clock input of a buffer, an inverter or a clock gate
proc input_net {inst} {
  foreach pin_name {A CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Slow the subtrees whose registers all arrive early
# In the routed database of release 1.0 the earliest core_clk registers,
# the u_pix_in pin data on a far-sink copy that drives one register and the
# u_bp_coder settings on a gated tree, arrived 0.15 to 0.20 ns ahead of the
# mean, and on the tree stage the registers of some gated wavelet trees
# did too. Where the latest register below a tree buffer arrives more than
# early_margin ahead of its clock's mean at slow, the highest such buffer
# takes the size that brings that register nearest to early_target ahead of
# the mean without passing it, while the slew at the buffer's loads stays
# under 0.10 ns at slow. A second round treats what the first left early.
set early_margin 0.12
set early_target 0.05
set early_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc sta_pin_of {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Latest register below a tree net, and the worst slew at its loads
proc subtree_latest {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set time ""
    if {[is_tree_buffer $inst]} {
      set time [subtree_latest [[$inst findITerm X] getNet]]
    } elseif {[string match *lgcp* [$master getName]]} {
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set time [subtree_latest [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set time [pin_arrival [sta_pin_of $iterm]]
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}

proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [expr {max($slew, [get_property [sta_pin_of $iterm] slew_max])}]
    }
  }
  return $slew
}

set slowed 0
foreach round {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Mean register arrival of each clock
  set register_times {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    set time [pin_arrival $pin]
    if {[llength $clocks] != 1 || $time eq ""} continue
    dict lappend register_times [get_name [lindex $clocks 0]] $time
  }
  set clock_means {}
  dict for {clock times} $register_times {
    dict set clock_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }

  # Highest tree buffers whose whole subtree is early
  set early {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer $driver]} continue
    set clocks [get_property [sta_pin_of [$driver findITerm X]] clocks]
    if {[llength $clocks] != 1 || ![dict exists $clock_means [get_name [lindex $clocks 0]]]} continue
    set mean [dict get $clock_means [get_name [lindex $clocks 0]]]
    set latest [subtree_latest $net]
    if {$latest ne "" && $latest < $mean - $early_margin} {
      dict set early [$net getName] [list $net $driver $mean $latest]
    }
  }
  set tops {}
  dict for {name entry} $early {
    lassign $entry net driver
    set parent [[$driver findITerm A] getNet]
    set parent_early 0
    while {$parent ne "NULL"} {
      if {[dict exists $early [$parent getName]]} {
        set parent_early 1
        break
      }
      set above [driver_of $parent]
      if {$above eq ""} break
      set input [input_net $above]
      set parent $input
    }
    if {!$parent_early} {
      lappend tops $entry
    }
  }

  # Try each size on each of them
  foreach entry $tops {
    lassign $entry net driver mean latest
    set original [[$driver getMaster] getName]
    set best $original
    set best_time $latest
    set instance [get_cells [string map {\\ {}} [$driver getName]]]
    foreach cell $early_cells {
      if {$cell eq $original} continue
      replace_cell $instance $cell
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set time [subtree_latest $net]
      if {$time ne "" && [load_slew $net] < 0.10 && $time <= $mean - $early_target && $time > $best_time} {
        set best $cell
        set best_time $time
      }
    }
    replace_cell $instance $best
    puts [format "cts: round %d, %s (%s) registers %.3f ns ahead of the mean, now %s, %.3f ns ahead" $round \
      [$driver getName] $original [expr {$mean - $latest}] $best [expr {$mean - $best_time}]]
    if {$best ne $original} {
      incr slowed
    }
  }
}
estimate_parasitics -placement
puts "cts: $slowed early tree buffers resized"

dict for {key pins} $macro_ports {
  lassign $key macro_name clock_net
  set macro [$block findInst $macro_name]
  sta::worst_slack_cmd max

  # Find the flops of this port
  set read_flops {}
  set write_flops {}
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    set read [expr {[regexp {^([AB])_DOUT} $pin_name -> port] && "${port}_CLK" in $pins}]
    set write [expr {[regexp {^([AB])_(ADDR|DIN)} $pin_name -> port] && "${port}_CLK" in $pins}]
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
      set clock [clock_iterm $inst]
      if {$clock eq "" || [$clock getNet] eq "NULL"} continue
      if {$read && [$other isInputSignal]} {
        lappend read_flops $clock
      } elseif {$write && [$other isOutputSignal]} {
        lappend write_flops $clock
      }
    }
  }
  if {[llength $read_flops]} {
    set flops $read_flops
  } else {
    set flops $write_flops
  }
  if {![llength $flops]} {
    error "cts: no flop found for $macro_name $pins"
  }

  # Earliest flop and the tree nodes above it
  set earliest ""
  foreach flop $flops {
    set time [clock_arrival $flop]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
      set first $flop
    }
  }
  set nodes {}
  set net [$first getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set net [input_net $driver]
    if {$net ne "NULL"} {
      lappend nodes $net
    }
  }

  # Place the port buffer and connect the port
  set name [string map {. _} $macro_name]_[join $pins _]_clock
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $output
  foreach pin $pins {
    [$macro findITerm $pin] connect $output
  }

  # Climb until the port leads its earliest flop
  set placed 0
  foreach node $nodes {
    if {[llength [$node getITerms]] > 8} continue
    [$buffer findITerm A] connect $node
    lassign [port_leads $macro $pins $flops] lead fast_lead
    if {$lead >= $macro_lead && $fast_lead >= $macro_fast_lead} {
      set placed 1
      break
    }
    [$buffer findITerm A] disconnect
  }
  if {!$placed} {
    error "cts: $macro_name $pins cannot lead its flops by $macro_lead ns"
  }

  # Trim the lead with small buffers ahead of the port buffer
  # One node up is often 0.1 to 0.2 ns more than the port needs. In the run
  # of 4f1e3dc the ports led their flops by 0.08 to 0.24 ns at slow, and the
  # earliest port set the core_clk skew of the routed database (0.70 ns).
  # A buffer goes in at a time, next to the port buffer, while the port
  # keeps both leads. Where a sg13g2_buf_1 takes too much of the early lead
  # (about 0.06 ns at fast), the stronger and quicker sizes are tried next.
  # On the last run's placement u_pb0 A_CLK led by 0.177 ns at slow and
  # 0.065 ns at fast, so only a trim of at most about 0.045 ns at fast fits.
  set trims 0
  while {$lead > $macro_lead_max && $trims < $macro_trims} {
    set feed [[$buffer findITerm A] getNet]
    set trim_name ${name}_trim_$trims
    set trimmed 0
    foreach cell $macro_trims_cells {
      set trim [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $trim_name]
      set trim_net [odb::dbNet_create $block ${trim_name}_net]
      $trim_net setSigType CLOCK
      $trim setLocation $pin_x $pin_y
      $trim setPlacementStatus PLACED
      [$buffer findITerm A] disconnect
      [$trim findITerm A] connect $feed
      [$trim findITerm X] connect $trim_net
      [$buffer findITerm A] connect $trim_net
      lassign [port_leads $macro $pins $flops] trial fast_trial
      if {$trial >= $macro_lead && $fast_trial >= $macro_fast_lead} {
        set trimmed 1
        break
      }
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      [$buffer findITerm A] connect $feed
    }
    if {!$trimmed} break
    set lead $trial
    set fast_lead $fast_trial
    incr trims
  }
  port_leads $macro $pins $flops
  puts [format "cts: %-34s %-11s fed from %s through %d trim buffers, %.3f ns ahead of %d flops at slow, %.3f early" \
    $macro_name [join $pins ,] [$node getName] $trims $lead [llength $flops] $fast_lead]
}
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once ::clock_tree_built is set.
set ::clock_tree_built 1
read_constraints flow/xsenc_func.sdc flow
estimate_parasitics -placement

# Delay axil_clk against core_clk
# The chip's divider puts the axil_clk edge 0 to 0.8 ns behind core_clk at
# the pins. The axil_clk tree is held 0.4 ns ahead of core_clk, within 0.2
# ns, so the crossings see at most 0.6 ns of offset at either end of that
# window. Delay cells go on the root net, ahead of the tree.
set axil_lead 0.4
set axil_window 0.2
set root_net [get_nets [[[$block findBTerm axil_clk] getNet] getName]]
set pin_box [[$block findBTerm axil_clk] getBBox]
set delay_location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) - 20.0}]]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set added 0
while {1} {
  set lead [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
  puts [format "cts: axil_clk leads core_clk by %.3f ns at slow" $lead]
  if {$lead <= $axil_lead + $axil_window} {
    break
  }

  # Insert the longest delay cell, then shorten it until the lead stays in the window
  set name axil_clk_delay_$added
  insert_buffer -net [get_full_name $root_net] -buffer_cell [lindex $delay_cells 0] -buffer_name $name \
    -location $delay_location
  # The tool may append a number to the name it is given
  set created [get_cells -quiet ${name}*]
  if {[llength $created] != 1} {
    error "cts: found [llength $created] cells named $name after inserting it"
  }
  set inst [$block findInst [get_full_name $created]]

  # Type the nets on both sides of the delay cell as clock nets
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  set placed 0
  foreach cell $delay_cells {
    replace_cell $created $cell
    estimate_parasitics -placement
    set trial [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
    if {$trial >= $axil_lead - $axil_window} {
      puts [format "cts: %s (%s) brings the lead to %.3f ns" $name $cell $trial]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "cts: even $cell on the axil_clk root overshoots, lead [format %.3f $trial] ns"
  }
  set root_net [get_nets [[[$inst findITerm X] getNet] getName]]
  incr added
}
detailed_placement
estimate_parasitics -placement

# Type the whole clock network as clock nets
# The data passes below tell clock nets by their type. The tree builder and
# the passes above type the nets they create, and this walk covers the rest,
# from each clock pin up through buffers, inverters and delay cells to the
# clock port, so the clock tree check's net-type items hold.
set typed 0
set visited {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
      dict set visited [$net getName] 1
      if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr typed
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
}
puts "cts: [dict size $visited] clock nets, $typed of them typed CLOCK here"

set summary $report_dir/cts_summary.txt
file delete $summary
report_slack cts "Built tree, before repair, placement parasitics" $summary
report_sram_reads cts "SRAM read data at slow, before repair" $summary

# Repair slew and capacitance on the built tree
repair_design
estimate_parasitics -placement

# Repair setup at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
estimate_parasitics -placement

# Repair hold at both corners
# The SRAM address, data and mask inputs need about 1 ns of hold at the slow
# corner, so most of the delay cells land in front of the macros. The margin
# of 0.1 ns covers the move from placement to routed parasitics. The long
# SRAM input nets are ended on a buffer first, because the sharper edge at
# the pin raises the macro's hold requirement (a trial that buffered them
# after hold repair lost 0.1 ns of hold), and once more after it for the
# nets that the delay chains made long, with a last hold repair for those.
end_sram_inputs cts 80 0.48
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
estimate_parasitics -placement
end_sram_inputs cts 80 0.48
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
estimate_parasitics -placement

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_slack cts "After repair, placement parasitics" $summary
report_sram_reads cts "SRAM read data at slow, after repair" $summary
report_checks -path_delay min_max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/cts_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report_dir/cts_worst_paths.txt

# Report the slowest clock pins
set clock_slews {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 4] {
  puts [format "cts: clock pin slew %.3f ns at %s" {*}$entry]
}
report_design_area

save_stage cts
