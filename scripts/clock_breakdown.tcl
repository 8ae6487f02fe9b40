# Clock tree breakdown

source flow/openroad.tcl
source flow/parasitics.tcl

# Load one corner alone, as the clock tree check does
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
if {$corner ne "slow"} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  define_scene $corner -mode default -liberty [corner_libs $corner]
}
set stage final
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set out_stem $build_dir/reports/clock_breakdown_${stage}_$corner
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
set routed [expr {$stage ne "cts"}]
if {$routed} {
  set stem $build_dir/clock_breakdown_$corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $stem.spef
  write_corner_spef $stem $corner
  read_spef ${stem}_$corner.spef
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
puts "breakdown: $stage database at the $corner corner"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc arrival {pin {min_max max}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock input of a tree node (buffer, delay cell or clock gate)
proc input_of {inst} {
  foreach pin_name {A CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Length of a net in um, routed or half perimeter, and its routed layers
proc net_length {net} {
  if {!$::routed} {
    set box [$net getTermBBox]
    return [list [expr {([$box dx] + [$box dy]) / double($::dbu)}] {}]
  }
  utl::teeStringBegin
  report_wire_length -net [$net getName] -detailed_route -verbose
  set text [utl::teeStringEnd]
  set total 0.0
  set layers {}
  regexp {wire length: ([0-9.]+)um} $text -> total
  foreach {- layer length} [regexp -all -inline {Layer (\S+): ([0-9.]+)um} $text] {
    dict set layers $layer $length
  }
  return [list $total $layers]
}

# Region of a point in the floorplan's terms
proc region {x y} {
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  if {$x < 1500} {
    set column west
  } elseif {$x < 1903} {
    set column histogram
  } elseif {$x < 2780} {
    set column courtyard
  } elseif {$x < 3465} {
    set column fifo
  } else {
    set column east
  }
  if {$y > 870} {
    set row north
  } elseif {$y < 330} {
    set row south
  } else {
    set row centre
  }
  return $column-$row
}

# Sinks of each clock
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set flops {}
set ports {}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_full_name $instance]
  if {[string match *lgcp* [get_property $instance ref_name]]} continue
  set clock [clock_of $pin]
  set time [arrival $pin]
  if {$clock eq "" || $time eq ""} continue
  if {$cell in $macros} {
    dict lappend ports $clock [list $time [get_full_name $pin] $pin]
  } else {
    dict lappend flops $clock [list $time [get_full_name $pin] $pin]
    dict set register_clock $cell $pin
  }
}
foreach name $macros {
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins -quiet $name/$pin_name]
    if {![llength $pin] || [clock_of $pin] eq ""} continue
    set full [get_full_name $pin]
    if {[lsearch -index 1 [dict get $ports [clock_of $pin]] $full] < 0} {
      dict lappend ports [clock_of $pin] [list [arrival $pin] $full $pin]
    }
  }
}

# Spread of flops alone and of every sink
set out [open $out_stem.txt w]
puts $out "Clock tree breakdown, $stage database, $corner corner"
puts $out ""
puts $out [format "%-9s %8s %8s %8s %8s %8s %8s  %s" clock flop_min flop_max flop_skew port_min port_max skew "set by"]
foreach clock {core_clk axil_clk link_clk} {
  set flop_list [lsort -real -index 0 [dict get $flops $clock]]
  set port_list {}
  if {[dict exists $ports $clock]} {
    set port_list [lsort -real -index 0 [dict get $ports $clock]]
  }
  set all [lsort -real -index 0 [concat $flop_list $port_list]]
  lassign [lindex $flop_list 0] flop_min flop_min_pin
  lassign [lindex $flop_list end] flop_max flop_max_pin
  lassign {- "" - ""} port_min port_min_pin port_max port_max_pin
  if {[llength $port_list]} {
    lassign [lindex $port_list 0] port_min port_min_pin
    lassign [lindex $port_list end] port_max port_max_pin
  }
  lassign [lindex $all 0] first first_pin
  lassign [lindex $all end] last last_pin
  set cause "flops"
  if {$first_pin eq $port_min_pin} {
    set cause "SRAM port lead ($port_min_pin)"
  }
  if {$last_pin eq $port_max_pin} {
    set cause "SRAM port lag ($port_max_pin)"
  }
  puts $out [format "%-9s %8.3f %8.3f %8.3f %8s %8s %8.3f  %s" $clock $flop_min $flop_max \
    [expr {$flop_max - $flop_min}] [expr {$port_min eq "-" ? "-" : [format %.3f $port_min]}] [expr {$port_max eq "-" ? "-" : [format %.3f $port_max]}] [expr {$last - $first}] $cause]
  puts $out "          earliest $first_pin, latest $last_pin"
  puts $out "          earliest flop $flop_min_pin, latest flop $flop_max_pin"
  dict set extremes $clock [list [lindex $all 0 2] [lindex $all end 2] [lindex $flop_list 0 2]]
  puts [format "breakdown: %s flops %.3f to %.3f ns, skew %.3f ns set by %s" $clock $flop_min $flop_max \
    [expr {$last - $first}] $cause]
}
puts $out ""

# Each SRAM port against its flops, with its read setup and input hold
proc flops_of {pins side} {
  set found {}
  if {$side eq "capture"} {
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 10000 -endpoint_path_count 20]
  }
  foreach path $paths {
    set pin [get_property $path [expr {$side eq "capture" ? "endpoint" : "startpoint"}]]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_clock $cell]} {
      dict set found $cell [dict get $::register_clock $cell]
    }
  }
  return [dict values $found]
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

puts $out [format "%-40s %-8s %8s %8s %8s %9s %9s" port clock arrival flops lead read_setup input_hold]
foreach name [lsort $macros] {
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {![llength $clock_pin] || [clock_of $clock_pin] eq ""} continue
    set read_pins [get_pins -quiet $name/${port}_DOUT*]
    set role read
    set flop_pins {}
    if {[llength $read_pins]} {
      set flop_pins [flops_of $read_pins capture]
    }
    if {![llength $flop_pins]} {
      set role write
      set flop_pins [flops_of [get_pins "$name/${port}_ADDR* $name/${port}_DIN*"] launch]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $flop_pins {arrival $pin}]]
    set port_time [arrival $clock_pin]
    set read_setup none
    if {[llength $read_pins]} {
      set read_setup [worst_slack [find_timing_paths -through $read_pins -path_delay max -group_path_count 1]]
    }
    set input_pins [get_pins -quiet "$name/${port}_ADDR* $name/${port}_DIN* $name/${port}_BM* $name/${port}_MEN $name/${port}_WEN $name/${port}_REN"]
    set input_hold [worst_slack [find_timing_paths -to $input_pins -path_delay min -group_path_count 1]]
    puts $out [format "%-40s %-8s %8.3f %8.3f %8.3f %9s %9s  %s" [get_full_name $clock_pin] \
      [clock_of $clock_pin] $port_time $earliest [expr {$earliest - $port_time}] $read_setup $input_hold $role]
  }
}
puts $out ""

# Path of a sink from the clock root, one row per tree node
proc tree_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set rows {}
  set load $iterm
  while {1} {
    set net [$load getNet]
    set driver [driver_of $net]
    set load_time [arrival [sta_pin $load]]
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      lassign [net_length $net] length layers
      set rows [linsert $rows 0 [list [$bterm getName] port [llength [$net getITerms]] [$net getName] $length \
        $layers 0.0 0.0 $load_time]]
      break
    }
    set inst [$driver getInst]
    set input [input_of $inst]
    set input_time [arrival [sta_pin $input]]
    set output_time [arrival [sta_pin $driver]]
    lassign [net_length $net] length layers
    set rows [linsert $rows 0 [list [$inst getName] [[$inst getMaster] getName] [llength [$net getITerms]] \
      [$net getName] $length $layers $input_time $output_time $load_time]]
    set load $input
  }
  return $rows
}

proc write_path {out title rows} {
  puts $out $title
  puts $out [format "  %5s %-16s %4s %8s %8s %8s %8s  %s" depth cell fanout cell_ns wire_ns arrival length_um node]
  set depth 0
  foreach row $rows {
    lassign $row name master fanout net length layers input_time output_time load_time
    set layer_text [join [lmap {layer value} $layers {format "%s %.0f" $layer $value}] ", "]
    puts $out [format "  %5d %-16s %4d %8.3f %8.3f %8.3f %8.0f  %s %s" $depth $master [expr {$fanout - 1}] \
      [expr {$output_time - $input_time}] [expr {$load_time - $output_time}] $load_time $length $name \
      [expr {$layer_text eq "" ? "" : "($layer_text)"}]]
    incr depth
  }
  puts $out ""
}

foreach clock {core_clk axil_clk link_clk} {
  lassign [dict get $extremes $clock] first_pin last_pin flop_pin
  lassign [lmap pin [list $first_pin $last_pin $flop_pin] {get_full_name $pin}] first_name last_name flop_name
  set first_rows [tree_path $first_pin]
  set last_rows [tree_path $last_pin]
  set flop_rows [tree_path $flop_pin]
  set common 0
  while {$common < [llength $first_rows] && $common < [llength $last_rows] && \
    [lindex $first_rows $common 0] eq [lindex $last_rows $common 0]} {
    incr common
  }
  write_path $out "$clock earliest sink $first_name" $first_rows
  write_path $out "$clock latest sink $last_name" $last_rows
  write_path $out "$clock earliest flop $flop_name" $flop_rows
  puts $out "$clock earliest and latest sinks part after depth [expr {$common - 1}], [lindex $last_rows [expr {$common - 1}] 0]"
  puts $out ""
}

# Arrival by sink group
puts $out [format "%-24s %-9s %6s %8s %8s %8s" group clock sinks min mean max]
set groups {}
foreach clock {core_clk axil_clk link_clk} {
  set port_list {}
  if {[dict exists $ports $clock]} {
    set port_list [dict get $ports $clock]
  }
  foreach entry [concat [dict get $flops $clock] $port_list] {
    lassign $entry time pin_name pin
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set group "port [lindex [split [$inst getName] .] end-1]/[[$iterm getMTerm] getName]"
    } else {
      lassign [$iterm getAvgXY] found x y
      set group [region $x $y]
    }
    dict lappend groups [list $group $clock] $time
  }
}
foreach key [lsort [dict keys $groups]] {
  set times [dict get $groups $key]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-24s %-9s %6d %8.3f %8.3f %8.3f" {*}$key [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
close $out

# Every clock net: depth, fanout, length and wire delay
set nets_out [open $out_stem.nets w]
puts $nets_out "net clock driver master fanout length_um wire_ns output_ns layers"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *_clock_net [$net getName]] && ![string match *_trim_*_net [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set pin [sta_pin $driver]
  set output_time [arrival $pin]
  if {$output_time eq ""} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set time [arrival [sta_pin $iterm]]
    if {$time ne "" && $time - $output_time > $worst} {
      set worst [expr {$time - $output_time}]
    }
  }
  lassign [net_length $net] length layers
  puts $nets_out [format "%s %s %s %s %d %.1f %.4f %.4f %s" [$net getName] [clock_of $pin] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [expr {[llength [$net getITerms]] - 1}] \
    $length $worst $output_time [join [lmap {layer value} $layers {format "%s:%.0f" $layer $value}] ,]]
}
close $nets_out
puts "breakdown: wrote $out_stem.txt and $out_stem.nets"

# Every sink with its arrival and place
set sinks_out [open $out_stem.sinks w]
puts $sinks_out "pin clock arrival_ns x_um y_um"
foreach clock {core_clk axil_clk link_clk} {
  set port_list {}
  if {[dict exists $ports $clock]} {
    set port_list [dict get $ports $clock]
  }
  foreach entry [concat [dict get $flops $clock] $port_list] {
    lassign $entry time pin_name pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    puts $sinks_out [format "%s %s %.4f %.1f %.1f" $pin_name $clock $time [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}
close $sinks_out
puts "breakdown: wrote $out_stem.sinks"
