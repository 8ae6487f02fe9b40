# Frame-done ECO on the block's final database

source eco/session.tcl
package require json

set start_dir build/xsenc
if {[info exists ::env(XSENC_FD_START)]} {
  set start_dir $::env(XSENC_FD_START)
}
read_db $start_dir/final.odb
read_constraints flow/xsenc_func.sdc flow
source $::platform_dir/setRC.tcl
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set summary $report_dir/eco_summary.txt
file delete $summary
set changes [open $report_dir/eco_changes.txt w]

# Note the cells and net pins of the start
set pins_before [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $start_cells] cells in $start_dir/final.odb"

# Find objects of the start by their RTL names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers are named NAME$_TYPE by synthesis
set registers {}
foreach inst [$block getInsts] {
  set split [string first \$_ [$inst getName]]
  if {$split > 0 && [$inst findITerm Q] ne "NULL"} {
    dict lappend registers [string range [$inst getName] 0 [expr {$split - 1}]] $inst
  }
}

proc register {rtl_name} {
  set found {}
  if {[dict exists $::registers [escaped $rtl_name]]} {
    set found [dict get $::registers [escaped $rtl_name]]
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc register_q {rtl_name} {
  set net [[[register $rtl_name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: register $rtl_name drives nothing"
  }
  return $net
}

proc register_pin_net {rtl_name pin} {
  set net [[[register $rtl_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $pin of register $rtl_name is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  puts $::changes "added $name $master_name"
  return $inst
}

# Add the four flops of the patched RTL
# They take the names that the patched RTL's synthesis gives them, and the
# block's scan flop. The three event flops have no reset, so each gets its
# own tie cell as in the block.
set flop_master sg13g2_sdfrbpq_1
set flops {
  event_first  {u_axil_regs.event_first[8]$_DFF_P_}     core_clk
  event_second {u_axil_regs.event_second[8]$_SDFF_PN0_} core_clk
  event_third  {u_axil_regs.event_third[8]$_SDFF_PN0_}  core_clk
  status       {u_axil_regs.status[8]$_DFF_PN0_}        axil_clk
}
set flop_insts {}
set flop_q {}
foreach {key name clock} $flops {
  set inst [new_inst $flop_master [escaped $name]]
  dict set flop_insts $key $inst
  set q [new_net [escaped [lindex [split $name \$] 0]]]
  [$inst findITerm Q] connect $q
  dict set flop_q $key $q
}
set tie_index 0
foreach key {event_first event_second event_third} {
  set tie [new_inst sg13g2_tiehi eco_frame_done_tie_$tie_index]
  set tie_net [new_net eco_frame_done_tie_${tie_index}_high]
  [$tie findITerm L_HI] connect $tie_net
  [[dict get $flop_insts $key] findITerm RESET_B] connect $tie_net
  incr tie_index
}
[[dict get $flop_insts status] findITerm RESET_B] connect [register_pin_net {u_axil_regs.status[7]} RESET_B]

# Bind the synthesized logic's ports
# Inputs are nets of the start, found from the registers that drive or
# take them. The three changed next states are cut from their flops and
# fed through the new logic.
set bindings {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set bindings "coder_state\[$bit\]" [register_q "u_bp_coder.state\[$bit\]"]
}
dict set bindings coder_last [register_q u_bp_coder.last]
dict set bindings core_reset_seen [register_q u_axil_regs.u_sync_core_reset.q]
foreach key {event_first event_second event_third status} {
  dict set bindings $key [dict get $flop_q $key]
}
dict set bindings aw_taken [register_q u_axil_regs.aw_taken]
dict set bindings w_taken [register_q u_axil_regs.w_taken]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set bindings "write_address\[$bit\]" [register_q "u_axil_regs.write_address\[$bit\]"]
  dict set bindings "read_address\[$bit\]" [register_q "u_axil_regs.read_address\[$bit\]"]
}
dict set bindings write_strobe [register_q {u_axil_regs.write_strobe[1]}]
dict set bindings write_data [register_q {u_axil_regs.write_data[8]}]
dict set bindings irq_enable_next [register_pin_net {u_axil_regs.irq_enable[8]} D]
dict set bindings read_second [register_q u_axil_regs.read_second]

set hooked {
  irq_next_before    irq_next    u_axil_regs.irq
  rdata0_next_before rdata0_next {u_axil_regs.s_axil_rdata[0]}
  rdata8_next_before rdata8_next {u_axil_regs.s_axil_rdata[8]}
}
foreach {before after rtl_name} $hooked {
  set d_pin [[register $rtl_name] findITerm D]
  dict set bindings $before [$d_pin getNet]
  $d_pin disconnect
  set net [new_net eco_frame_done_$after]
  $d_pin connect $net
  dict set bindings $after $net
  puts $changes "rewired [[register $rtl_name] getName] D to $after"
}
foreach key {event_first event_second event_third status} {
  set net [new_net eco_frame_done_${key}_next]
  [[dict get $flop_insts $key] findITerm D] connect $net
  dict set bindings ${key}_next $net
}

# Add the synthesized cells
# Each bit of the netlist becomes a net of the start, through the bindings,
# or a new net named after it.
set delta_file [open $build_dir/delta.json]
set delta [dict get [json::json2dict [read $delta_file]] modules frame_done_delta]
close $delta_file
set bit_nets {}
dict for {port info} [dict get $delta ports] {
  set bits [dict get $info bits]
  set index 0
  foreach bit $bits {
    set key [expr {[llength $bits] > 1 ? "$port\[$index\]" : $port}]
    if {![dict exists $bindings $key]} {
      error "eco: port $key of the synthesized logic has no binding"
    }
    dict set bit_nets $bit [dict get $bindings $key]
    incr index
  }
}
set logic_insts {}
dict for {cell info} [dict get $delta cells] {
  set master [dict get $info type]
  set inst [new_inst $master eco_frame_done_[string map {$ _ \\ {}} $cell]]
  lappend logic_insts $inst
  dict for {pin bits} [dict get $info connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "eco: pin $pin of $cell is tied to $bit"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [new_net eco_frame_done_net_$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}
puts "eco: [llength $logic_insts] logic cells from $build_dir/delta.json"

# Keep every tapped net of the start within the fanout limit
# Where the new loads would take a net past 8, they move to the output of
# a buffer that the start already hangs on that net, which carries the
# same value and has room.
set max_fanout 8
proc fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
dict for {port net} $bindings {
  if {![dict exists $pins_before [$net getName]] || [fanout $net] <= $max_fanout} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $logic_insts [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    }
  }
  set best ""
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    set buffered [[$load findITerm X] getNet]
    if {[fanout $buffered] + [llength $new_loads] > $max_fanout} continue
    if {$best eq "" || [fanout $buffered] < [fanout $best]} {
      set best $buffered
    }
  }
  if {$best eq ""} {
    error "eco: [$net getName] would drive [fanout $net] loads, and no buffer on it has room for [llength $new_loads]"
  }
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $best
  }
  set line "tap of $port moved from [$net getName] to [$best getName], which a buffer drives, for the fanout limit"
  puts "eco: $line"
  puts $changes $line
}

# Connect the supplies of the new cells
global_connect

# Find where each new cell belongs
# A cell goes to the mean place of the cells that share its nets, with the
# new cells' own places refined over a few rounds.
set new_insts [concat [dict values $flop_insts] $logic_insts]
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc refine_targets {insts rounds} {
  upvar targets targets
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set taps {}
      set others {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $targets [$other_inst getName]]} {
            set place [dict get $targets [$other_inst getName]]
          } elseif {[dict exists $::start_cells [$other_inst getName]]} {
            set place [cell_centre $other_inst]
          } else {
            continue
          }
          if {[dict exists $::pins_before [$net getName]]} {
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
              lappend taps $place
            }
          } else {
            lappend others $place
          }
        }
      }
      # A cell that taps nets of the start stands by their drivers, so that
      # the start's nets, some of them on critical paths, gain little wire
      set places [expr {[llength $taps] ? $taps : $others}]
      if {![llength $places]} continue
      set xs [lmap place $places {lindex $place 0}]
      set ys [lmap place $places {lindex $place 1}]
      dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach inst $insts {
    if {![dict exists $targets [$inst getName]]} {
      error "eco: [$inst getName] shares no net with a placed cell"
    }
  }
}
set targets {}
refine_targets $new_insts 4

# Hang each new flop on a leaf of its clock
# A flop that the RTL does not gate takes an ungated leaf: core_clk_regs
# for core_clk, the axil_clk tree for axil_clk. Of the leaves with fewer
# than 8 sinks, the one whose sinks lie nearest the flop's logic is taken,
# and the flop goes among those sinks, so that its clock wire is as short
# as its neighbours'.
set max_sinks 8
set leaf_pattern {core_clk clknet_leaf_*_core_clk_regs axil_clk clknet_leaf_*_axil_clk}
foreach {key name clock} $flops {
  set inst [dict get $flop_insts $key]
  lassign [dict get $targets [$inst getName]] tx ty
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match [dict get $leaf_pattern $clock] [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] >= $max_sinks} continue
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [cell_centre $sink] x y
      incr sx $x
      incr sy $y
    }
    set sx [expr {$sx / [llength $sinks]}]
    set sy [expr {$sy / [llength $sinks]}]
    set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_place [list $sx $sy]
      set best_count [llength $sinks]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set targets [$inst getName] $best_place
  dict set flop_leaf $key [$best getName]
  set line [format "clock [$inst getName] on [$best getName], %d sinks before, sinks' centre %.1f um from its logic" \
    $best_count [expr {double($best_distance) / $dbu}]]
  puts "eco: $line"
  puts $changes $line
}

# Place the logic between its flops again, now that the flops have moved
refine_targets $logic_insts 4

# Walk the scan chains of the start
# Buffers and delay cells may stand between two flops of a chain, or at
# its ends, so the walk passes through any cell with one input.
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $load $net]
      }
      set inputs [lsearch -all -inline -exact [lmap it [$load getITerms] {$it isInputSignal}] 1]
      if {[llength $inputs] == 1 && [[$load getMaster] getName] ni $::flop_masters} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  error "eco: a scan chain stops at [$net getName]"
}

set flop_masters [dict values $scan_twin]
set chains {}
set chain_clock {}
set chain_link {}
set report_in [open $start_dir/reports/scan_chains.txt]
while {[gets $report_in line] >= 0} {
  if {[lindex $line 0] ne "chain"} continue
  lassign $line - chain clock count
  dict set chain_clock $chain $clock
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    lassign [chain_next $net] next link
    if {$next eq "end"} break
    lappend order $next
    dict set chain_link [$next getName] $link
    set net [[$next findITerm Q] getNet]
  }
  set ends [lmap bterm [$link getBTerms] {$bterm getName}]
  if {[llength $order] != $count || "scan_out\[$chain\]" ni $ends} {
    error "eco: chain $chain has [llength $order] flops where the report gives $count, or does not end on scan_out\[$chain\]"
  }
  dict set chain_link "scan_out\[$chain\]" $link
  dict set chains $chain $order
}
close $report_in
puts "eco: [dict size $chains] scan chains walked"

# Stitch each new flop into the nearest chain of its own domain
# It goes after the nearest chained flop on its own leaf, so that the
# shift path between the two sees no clock skew, and never after a
# synchronizer's first stage, which must feed its second stage alone. The
# new flop takes the net that fed its follower's scan input, and the
# follower, or the scan output, takes the new flop's output.
foreach {key name clock} $flops {
  set inst [dict get $flop_insts $key]
  lassign [dict get $targets [$inst getName]] tx ty
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  set best_same_leaf 0
  dict for {chain order} $chains {
    if {[dict get $chain_clock $chain] ne $clock} continue
    foreach flop $order {
      if {[string match {*.meta$_*} [$flop getName]]} continue
      set same_leaf [expr {[[$flop findITerm CLK] getNet] eq $leaf}]
      lassign [cell_centre $flop] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq "" || $same_leaf > $best_same_leaf || $same_leaf == $best_same_leaf && $distance < $best_distance} {
        set best_same_leaf $same_leaf
        set best $flop
        set best_distance $distance
        set best_chain $chain
      }
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $clock for [$inst getName]"
  }
  set order [dict get $chains $best_chain]
  set position [lsearch -exact $order $best]
  set follower [lindex $order [expr {$position + 1}]]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  if {$follower ne ""} {
    set link [dict get $chain_link [$follower getName]]
    [$inst findITerm SCD] connect $link
    set scan_pin [$follower findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect [dict get $flop_q $key]
    dict set chain_link [$follower getName] [dict get $flop_q $key]
  } else {
    set link [dict get $chain_link "scan_out\[$best_chain\]"]
    [$inst findITerm SCD] connect $link
    set port [$block findBTerm "scan_out\[$best_chain\]"]
    $port disconnect
    $port connect [dict get $flop_q $key]
    dict set chain_link "scan_out\[$best_chain\]" [dict get $flop_q $key]
  }
  dict set chain_link [$inst getName] $link
  dict set chains $best_chain [linsert $order [expr {$position + 1}] $inst]
  set line [format "scan [$inst getName] into chain %d after [$best getName], %.1f um away, %s" \
    $best_chain [expr {double($best_distance) / $dbu}] [expr {$best_same_leaf ? "same leaf" : "another leaf"}]]
  puts "eco: $line"
  puts $changes $line
}

# Rewrite the chain report
set report_out [open $report_dir/scan_chains.txt w]
dict for {chain order} $chains {
  puts $report_out "chain $chain [dict get $chain_clock $chain] [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
}
close $report_out

# Place each new cell in the filler gap nearest its target
# Every gap between the start's cells holds filler, so a run of fillers is
# a legal place for any cell in that row. Only the fillers under a new cell
# are removed, and the gaps left beside it are filled again at the end. No
# cell of the start moves.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set free {}
set fillers_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  dict lappend free $y [list [$box xMin] [$box xMax]]
  dict lappend fillers_at $y [list [$box xMin] [$box xMax] $inst]
}
# Merge the fillers of each row into free runs
dict for {y runs} $free {
  set merged {}
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set free $y $merged
}
puts "eco: free runs found in [dict size $free] rows"

set removed_fillers 0
proc place_near {inst tx ty} {
  global free fillers_at row_orient row_pitch site_pitch removed_fillers block changes dbu
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [dict keys $free] {
    set dy [expr {abs($y + $row_pitch / 2 - $ty)}]
    if {$best ne "" && $dy >= $best_cost} continue
    foreach run [dict get $free $y] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {$tx - $width / 2}]
      set x [expr {max($x0, min($x1 - $width, $x))}]
      set x [expr {$x0 + (($x - $x0) / $site_pitch) * $site_pitch}]
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco: no gap for [$inst getName]"
  }
  lassign $best x y
  # Take the cell's span out of the free runs and remove the fillers under it
  set runs {}
  foreach run [dict get $free $y] {
    lassign $run x0 x1
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend runs $run
      continue
    }
    if {$x0 < $x} {
      lappend runs [list $x0 $x]
    }
    if {$x1 > $x + $width} {
      lappend runs [list [expr {$x + $width}] $x1]
    }
  }
  dict set free $y $runs
  set kept {}
  foreach filler [dict get $fillers_at $y] {
    lassign $filler f0 f1 filler_inst
    if {$f1 <= $x || $f0 >= $x + $width} {
      lappend kept $filler
      continue
    }
    odb::dbInst_destroy $filler_inst
    incr removed_fillers
  }
  dict set fillers_at $y $kept
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set line [format "placed [$inst getName] ([[$inst getMaster] getName]) at %.2f %.2f, %.1f um from its target" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_cost) / $dbu}]]
  puts $changes $line
}

foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] tx ty
  place_near $inst $tx $ty
}
foreach tie_index {0 1 2} key {event_first event_second event_third} {
  lassign [cell_centre [dict get $flop_insts $key]] tx ty
  place_near [$block findInst eco_frame_done_tie_$tie_index] $tx $ty
}
puts "eco: [expr {[llength $new_insts] + 3}] cells placed, $removed_fillers fillers removed under them"

# Time the new logic on the start's extracted parasitics
# The clock arrivals that decide hold across core_clk and axil_clk come
# from the start's extracted clock nets. The new nets have no wire yet,
# which makes their hold slack, if anything, smaller than it will be.
set pins_now [net_pins]
set new_names [lmap inst [concat $new_insts [lmap i {0 1 2} {$block findInst eco_frame_done_tie_$i}]] {$inst getName}]
set touched_nets {}
dict for {name pins} $pins_now {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched_nets $name
  }
}
puts "eco: [llength $touched_nets] nets touched by the change"
clear_changed_wires eco $pins_before
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
read_corner_parasitics $start_dir/final

proc report_new_paths {stage title} {
  global new_insts summary
  set pins {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set out [open $summary a]
  puts $out $title
  foreach {delay scene} {max slow min fast min slow} {
    set paths [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
      }
    }
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set line [format "  %-5s at %-4s %8.3f ns  %d endpoints, worst %s" $kind $scene $worst [llength $paths] $worst_end]
    puts $out $line
    puts "$stage: $line"
  }
  puts $out ""
  close $out
}
report_new_paths eco "New logic, before repair"

# Repair hold on the change's own endpoints
# The start's paths are closed and stay as they are, so no repair runs on
# the whole design. Each new endpoint short of the hold margin at either
# corner gets delay cells in front of its pin, one at a time, each placed
# beside the pin, until it meets the margin. Setup is checked after.
set hold_margin 0.06
set delay_master sg13g2_dlygate4sd3_1
set pins_placed [net_pins]
global_route -start_incremental
set repair_insts {}
set endpoints {}
foreach key {event_first event_second event_third status} {
  lappend endpoints [[dict get $flop_insts $key] findITerm D]
}
foreach {before after rtl_name} $hooked {
  lappend endpoints [[register $rtl_name] findITerm D]
}
proc endpoint_hold {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set worst ""
  foreach scene {fast slow} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach iterm $endpoints {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set slack [endpoint_hold $iterm]
  set count 0
  while {$slack ne "" && $slack < $hold_margin} {
    if {$count == 8} {
      error "eco: hold at $name is $slack ns after $count delay cells"
    }
    set net [$iterm getNet]
    set delay [new_inst $delay_master eco_frame_done_hold_[llength $repair_insts]]
    set delayed [new_net eco_frame_done_hold_[llength $repair_insts]_out]
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $iterm connect $delayed
    lassign [cell_centre [$iterm getInst]] tx ty
    place_near $delay $tx $ty
    lappend repair_insts $delay
    incr count
    set slack [endpoint_hold $iterm]
    puts [format "eco: hold at %s %.3f ns after %d delay cells" $name $slack $count]
  }
  if {$count} {
    puts $changes [format "hold at %s repaired with %d delay cells, %.3f ns after" $name $count $slack]
  }
}
global_connect
puts "eco: hold repair added [llength $repair_insts] cells"
clear_changed_wires eco $pins_placed
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
report_new_paths eco "New logic, after repair"

# Route the changed nets and fill the gaps beside the new cells
set violations [route_changed_nets eco]
filler_placement $fill_masters
check_placement
global_connect
close $changes

set out [open $summary a]
puts $out "Cells added: [expr {[llength $new_insts] + 3 + [llength $repair_insts]}], fillers removed under them: $removed_fillers"
puts $out "Detailed route: $violations"
close $out
report_design_area

save_stage eco
