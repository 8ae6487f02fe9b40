# Floorplan check

source flow/config.tcl
set_thread_count $threads
set failures 0

proc result {item ok detail} {
  if {$ok} {
    puts "check: $item: ok, $detail"
  } else {
    puts "check: $item: FAIL, $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc rect_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [rect_of [$object getBBox]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Utilization after scan replacement
# The target is the floorplan's, within the tolerance set beside it, since
# the core is rounded to whole rows and sites.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $build_dir/scan.odb
set block [[$scan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [rect_of [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
set utilization [expr {$used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of the core after scan replacement, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
result "scan flops" [expr {$plain_flops == 0}] "$plain_flops flops without scan after scan replacement"
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result outline [expr {abs($aspect - $aspect_ratio) < 0.01}] [format "core %.2f x %.2f um, aspect %.3f" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
odb::dbDatabase_destroy $scan_db

# Placed design
# XSENC_CHECK_ECO names the final database of an ECO, which is checked in
# place of the placed one. The pin revision's databases are held to its
# stream pins, and the frame-done block's (XSENC_CHECK_PINS=base) to the
# base's. XSENC_CHECK_START names the database that the ECO started from.
set eco_database ""
if {[info exists ::env(XSENC_CHECK_ECO)]} {
  set eco_database $::env(XSENC_CHECK_ECO)
}
set pin_rules revision
if {[info exists ::env(XSENC_CHECK_PINS)]} {
  set pin_rules $::env(XSENC_CHECK_PINS)
}
if {$pin_rules ni {base revision}} {
  error "check: XSENC_CHECK_PINS is $pin_rules, not base or revision"
}
set start_database $build_dir/final.odb
if {[info exists ::env(XSENC_CHECK_START)]} {
  set start_database $::env(XSENC_CHECK_START)
}
if {$eco_database eq ""} {
  read_db $build_dir/place.odb
} else {
  puts "check: ECO database $eco_database, started from $start_database, $pin_rules pin rules"
  read_db $eco_database
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [rect_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# Utilization of an ECO against its start
# An ECO starts from a final database whose starting utilization is
# checked above. Its cells and macros, fill aside, may take no more than
# the tolerance beyond the start's.
proc used_area {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [master_area $master]}]
  }
  return $used
}
if {$eco_database ne ""} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $start_database
  set base_used [used_area [[$base_db getChip] getBlock]]
  odb::dbDatabase_destroy $base_db
  set eco_used [used_area $block]
  result "ECO utilization" [expr {($eco_used - $base_used) / $core_area <= $utilization_tolerance}] \
    [format "%.2f%% of the core without fill, base %.2f%%, %+.1f um2" [expr {100 * $eco_used / $core_area}] \
      [expr {100 * $base_used / $core_area}] [expr {$eco_used - $base_used}]]
}
set scale [expr {($core_x1 - $core_x0) / 3600.0}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]

# Macros: each planned one found by master and name
set macro_plan {
  u_lw0 RM_IHPSG13_1P_512x64_c2_bm_bist north R0
  u_lw1 RM_IHPSG13_1P_512x64_c2_bm_bist north R0
  u_pb0 RM_IHPSG13_1P_512x64_c2_bm_bist north R0
  u_pb1 RM_IHPSG13_1P_512x64_c2_bm_bist north R0
  u_lw2 RM_IHPSG13_1P_512x64_c2_bm_bist south MX
  u_lw3 RM_IHPSG13_1P_512x64_c2_bm_bist south MX
  u_pb2 RM_IHPSG13_1P_512x64_c2_bm_bist south MX
  u_pb3 RM_IHPSG13_1P_512x64_c2_bm_bist south MX
  u_hist0 RM_IHPSG13_2P_512x16_c2_bm_bist upper R0
  u_hist1 RM_IHPSG13_2P_512x16_c2_bm_bist lower MX
  u_of0 RM_IHPSG13_2P_512x32_c2_bm_bist upper R0
  u_of1 RM_IHPSG13_2P_512x32_c2_bm_bist lower MX
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros in the design"
foreach {key master_name row orient} $macro_plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(^|\\.)${key}(\\.|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result "macro $key" 0 "[llength $found] instances of $master_name under $key"
    continue
  }
  set inst [lindex $found 0]
  set box [box_of $inst]
  dict set macro_box $key $box
  lassign $box x0 y0 x1 y1
  set ok [expr {[$inst getOrient] eq $orient}]
  set detail "[$inst getName] [$inst getOrient] at [format {%.2f %.2f %.2f %.2f} {*}$box]"
  switch $row {
    north {set ok [expr {$ok && abs($y1 - $core_y1) < 0.5}]}
    south {set ok [expr {$ok && abs($y0 - $core_y0) < 0.5}]}
    upper {set ok [expr {$ok && $y0 > $core_middle}]}
    lower {set ok [expr {$ok && $y1 < $core_middle}]}
  }
  set ok [expr {$ok && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "macro $key" $ok "$detail, planned $orient in the $row row, [$inst getPlacementStatus]"
}

# Macros: legal placement
set grid [$tech getManufacturingGrid]
set legal 1
set details {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
    set legal 0
    lappend details "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    set legal 0
    lappend details "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      set legal 0
      lappend details "[$inst getName] overlaps [$other getName]"
    }
  }
}
result "macro legality" $legal [expr {$legal ? "every macro inside the core, on grid, no overlap" : [join $details "; "]}]

# Channels between the island pairs
foreach {upper lower} {u_hist0 u_hist1 u_of0 u_of1} {
  if {![dict exists $macro_box $upper] || ![dict exists $macro_box $lower]} continue
  set channel [expr {[lindex [dict get $macro_box $upper] 1] - [lindex [dict get $macro_box $lower] 3]}]
  result "channel $upper $lower" [expr {abs($channel - 100.0) < 1.0}] [format "%.2f um between the pins, planned 100" $channel]
}

# Pin windows and the free east strip
if {[dict exists $macro_box u_lw1] && [dict exists $macro_box u_pb0] && [dict exists $macro_box u_lw3] && [dict exists $macro_box u_pb2]} {
  set north_window [list [lindex [dict get $macro_box u_lw1] 2] [lindex [dict get $macro_box u_pb0] 0]]
  set south_window [list [lindex [dict get $macro_box u_lw3] 2] [lindex [dict get $macro_box u_pb2] 0]]
  foreach {name window} [list "AXI4-Lite window" $north_window "test window" $south_window] {
    set width [expr {[lindex $window 1] - [lindex $window 0]}]
    set clear 1
    foreach inst $macros {
      lassign [box_of $inst] x0 y0 x1 y1
      set near_edge [expr {$name eq "test window" ? $y0 < $core_y0 + 200.0 : $y1 > $core_y1 - 200.0}]
      if {$near_edge && $x0 < [lindex $window 1] && [lindex $window 0] < $x1} {
        set clear 0
      }
    }
    result $name [expr {$clear && $width >= 282.0 * $scale - 30.0}] [format "x %.1f to %.1f, %.1f um wide, no macro" {*}$window $width]
  }
}
set east_edge $core_x0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {$y1 > $core_y1 - 200.0} {
    set east_edge [expr {max($east_edge, $x1)}]
  }
}
set strip [expr {$core_x1 - $east_edge}]
result "east strip" [expr {$strip >= 120.0}] [format "%.1f um free of macros east of the north row, 120 at least for the ECO pins" $strip]

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
set first ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $macro_halo - 0.001 && $mx0 - $macro_halo + 0.001 < $x1 && $y0 < $my1 + $macro_halo - 0.001 && $my0 - $macro_halo + 0.001 < $y1} {
      incr intruders
      if {$first eq ""} {
        set first "[$inst getName] by [$macro getName]"
      }
    }
  }
}
result "macro halos" [expr {$intruders == 0}] [expr {$intruders ? "$intruders cells inside a $macro_halo um halo, first $first" : "no cell within $macro_halo um of a macro"}]

# Pin sides, by group, in the order of the plan
proc bus {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pin_groups [list \
  samples west [concat [bus pix_data 23] pix_lval pix_fval] \
  control north [concat [bus s_axil_awaddr 11] s_axil_awvalid s_axil_awready [bus s_axil_wdata 31] [bus s_axil_wstrb 3] \
    s_axil_wvalid s_axil_wready [bus s_axil_bresp 1] s_axil_bvalid s_axil_bready [bus s_axil_araddr 11] s_axil_arvalid \
    s_axil_arready [bus s_axil_rdata 31] [bus s_axil_rresp 1] s_axil_rvalid s_axil_rready irq axil_clk axil_rst_n] \
  stream east [concat [bus m_axis_tdata 31] m_axis_tvalid m_axis_tready m_axis_tlast link_clk link_rst_n] \
  test south [concat test_mode scan_en [bus scan_in 7] [bus scan_out 7] core_clk core_rst_n]]

# The ECO revision moves the stream pins to the east third of the north
# edge, over the free strip, and leaves the link clock and reset in the east.
if {$eco_database ne "" && $pin_rules eq "revision"} {
  set pin_groups [lreplace $pin_groups 6 8 \
    stream north [concat [bus m_axis_tdata 31] m_axis_tvalid m_axis_tready m_axis_tlast] \
    link east {link_clk link_rst_n}]
  set east_third [expr {$die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0}]
}
set listed {}
foreach {group side pins} $pin_groups {
  set problems {}
  set previous ""
  foreach name $pins {
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      lappend problems "$name has no single pin"
      continue
    }
    set pin_box [box_of [lindex [$bterm getBPins] 0]]
    lassign $pin_box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set found [expr {$x0 <= $die_x0 + 0.01 ? "west" : $x1 >= $die_x1 - 0.01 ? "east" : $y0 <= $die_y0 + 0.01 ? "south" : $y1 >= $die_y1 - 0.01 ? "north" : "inside"}]
    if {$found ne $side} {
      lappend problems "$name on the $found edge"
    }
    if {$side in {west east}} {
      set along $y
      if {$previous ne "" && $along >= $previous} {
        lappend problems "$name out of order"
      }
    } else {
      set along $x
      if {$previous ne "" && $along <= $previous} {
        lappend problems "$name out of order"
      }
    }
    set previous $along
    if {$group in {stream link} && $side eq "east" && $y < $core_middle} {
      lappend problems "$name below the middle of the east edge"
    }
    if {$group eq "stream" && $side eq "north" && ($x < $east_third || $x < $east_edge + $macro_halo || $x > $core_x1)} {
      lappend problems [format "%s at x %.2f, outside the east third (from %.2f) or the free strip (%.2f to %.2f)" \
        $name $x $east_third [expr {$east_edge + $macro_halo}] $core_x1]
    }
    if {$group in {control test} && [info exists north_window]} {
      set window [expr {$group eq "control" ? $north_window : $south_window}]
      if {$x < [lindex $window 0] || $x > [lindex $window 1]} {
        lappend problems "$name outside its window"
      }
    }
  }
  result "pins $group" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[llength $pins] pins on the $side edge in order"}]
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend strays [$bterm getName]
  }
}
result "pins listed" [expr {![llength $strays]}] [expr {[llength $strays] ? "not in a group: $strays" : "every signal port is in a group"}]

# Routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "signal layers" [expr {$max_layer eq "Metal5" && "$min_layer-$max_layer" eq $signal_layers}] \
  "$min_layer to $max_layer in the database, $signal_layers in the settings, Metal5 at most"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        incr high_pins
      }
    }
  }
}
result "signal pin layers" [expr {$high_pins == 0}] "$high_pins signal pin shapes above Metal5"
set routing_tracks {}
foreach track [$block getTrackGrids] {
  lappend routing_tracks [[$track getTechLayer] getName]
}
set missing_tracks {}
foreach layer $track_layers {
  if {$layer ni $routing_tracks} {
    lappend missing_tracks $layer
  }
}
result tracks [expr {![llength $missing_tracks]}] "tracks on [lsort $routing_tracks]"

# Supply straps and pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  set wrong [lsearch -all -inline -not -exact [dict keys $layers] $rail_layer]
  foreach layer $strap_layers {
    set wrong [lsearch -all -inline -not -exact $wrong $layer]
  }
  result "$net_name straps" [expr {![llength $wrong] && [dict exists $layers Metal5] && [dict exists $layers TopMetal1]}] \
    "shapes by layer: $layers"
  set pin_layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  result "$net_name pins" [expr {[dict keys $pin_layers] eq "TopMetal1"}] "block pins by layer: $pin_layers"
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
result "supply pins" [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# Scan chains
# Each chain is followed from its scan_in port through buffers and SCD pins
# to its scan_out port. Its flops must share one clock, traced back through
# buffers and clock gates to a clock port.
set scan_masters [dict values $scan_twin]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk axil_clk link_clk}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return none
}

proc scan_enable_reached {inst} {
  set net [[$inst findITerm SCE] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set problems {}
  set length 0
  set clocks {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [chain_loads $net]}]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend problems "ends on $object"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend problems "[$object getName] is on the chain twice"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    dict incr clocks [clock_root $object]
    if {![scan_enable_reached $object]} {
      lappend problems "[$object getName] has SCE off scan_en"
    }
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  if {$last ne "" && [string match {*.meta$_*} [$last getName]]} {
    lappend problems "ends on the synchronizer first stage [$last getName]"
  }
  if {[dict keys $clocks] ne [list [lindex $chain_clocks $chain]]} {
    lappend problems "flops by clock: $clocks, planned [lindex $chain_clocks $chain]"
  }
  result "scan chain $chain" [expr {![llength $problems] && $length > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : "$length flops on [lindex $chain_clocks $chain]"}]
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
result "scan coverage" [expr {$off_chain == 0}] "$off_chain scan flops on no chain"

if {$failures > 0} {
  puts "check: $failures items failed"
  exit 1
}
puts "check: every item passed"
