# Clock tree check

source flow/openroad.tcl
source flow/parasitics.tcl
set failures 0

proc result {item ok detail} {
  if {$ok} {
    puts "check: $item: ok, $detail"
  } else {
    puts "check: $item: FAIL, $detail"
    incr ::failures
  }
}

# Limits of the specification, the skew target and the SRAM port bound
# The trees are built for 0.54 ns of skew at slow, 10% under the limit. The
# target is reported beside each skew and does not fail the check. A port may
# trail its flops by at most 0.10 ns, the bound derived in the implementation
# guide from its read setup slack and input hold.
set max_insertion 3.0
set max_skew 0.6
set skew_target 0.54
set max_port_lag 0.10

# Load one corner alone
# Each corner gets a session of its own, so every arrival below is that
# corner's. The session set-up reads the slow Liberty, and a scene defined on
# another corner's Liberty replaces it.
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

# Open the stage and its parasitics
set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $build_dir/check_clock_tree.spef
  write_corner_spef $build_dir/check_clock_tree $corner
  read_spef $build_dir/check_clock_tree_$corner.spef
}
sta::worst_slack_cmd max
puts "check: $stage database at the $corner corner"

# Late arrival of the rising edge at a clock pin, in ns
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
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

# Sinks of every tree
# Every register clock pin and every macro clock pin is a sink. Clock gates
# are nodes of the tree, not sinks.
set block [ord::get_db_block]
set sinks {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getName]
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins -quiet [$inst getName]/$pin_name]
    if {[llength $pin] && [clock_of $pin] ne ""} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set macros [lsort $macros]
if {[llength $macros] != 12} {
  result macros 0 "[llength $macros] macros found, 12 planned"
}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_full_name $instance]
  if {$cell in $macros || [string match *lgcp* [get_property $instance ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
  dict set register_clock $cell $pin
}

# Net types of the trees
# The flow's data passes tell clock nets from data nets by their type, so
# every net from a clock pin up through buffers, inverters and delay cells
# to its root must be typed CLOCK. The nets on the macro clock pins are
# reported as an item of their own.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set tree_nets {}
set macro_clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
      dict set macro_clock_nets [$net getName] $net
    }
    while {$net ne "NULL" && ![dict exists $tree_nets [$net getName]]} {
      dict set tree_nets [$net getName] $net
      set driver [clock_net_driver $net]
      if {$driver eq ""} break
      set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
}
foreach {item nets} [list "macro clock net types" $macro_clock_nets "clock tree net types" $tree_nets] {
  set wrong [lsort [lmap {name net} $nets {expr {[$net getSigType] eq "CLOCK" ? [continue] : "$name ([$net getSigType])"}}]]
  result $item [expr {[dict size $nets] > 0 && [llength $wrong] == 0}] \
    "[dict size $nets] nets, [llength $wrong] not typed CLOCK[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"
}

# Insertion delay and skew per domain
set arrivals {}
set untimed 0
dict for {name pin} $sinks {
  set clock [clock_of $pin]
  set time [arrival $pin]
  if {$clock eq "" || $time eq ""} {
    incr untimed
    continue
  }
  dict lappend arrivals $clock [list $time $name]
}
result "timed sinks" [expr {$untimed == 0}] "[dict size $sinks] sinks, $untimed without one clock and an arrival"
foreach clock {core_clk axil_clk link_clk} {
  if {![dict exists $arrivals $clock]} {
    result "$clock tree" 0 "no sink reached"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 0}]] / [llength $sorted]}]
  result "$clock insertion" [expr {$latest <= $max_insertion}] \
    [format "%.3f ns at %s, limit %.2f ns, mean %.3f ns" $latest $latest_pin $max_insertion $mean]
  set skew [expr {$latest - $earliest}]
  result "$clock skew" [expr {$skew <= $max_skew}] \
    [format "%.3f ns over %d sinks, earliest %s, limit %.2f ns, target %.2f ns %s" $skew \
      [llength $sorted] $earliest_pin $max_skew $skew_target [expr {$skew <= $skew_target ? "met" : "missed"}]]
}

# SRAM ports against their flops
# A read port may be clocked at most max_port_lag after the earliest flop
# that captures its data. A write-only port (A of the two-port macros) is
# held to the flops that launch its address and data.
# The flops are found from the timed paths, so repair buffers and the
# histogram's address logic are passed.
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

foreach name $macros {
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {![llength $clock_pin] || [clock_of $clock_pin] eq ""} continue
    set role read
    set flops {}
    set read_pins [get_pins -quiet $name/${port}_DOUT*]
    if {[llength $read_pins]} {
      set flops [flops_of $read_pins capture]
    }
    if {![llength $flops]} {
      set role write
      set flops [flops_of [get_pins "$name/${port}_ADDR* $name/${port}_DIN*"] launch]
    }
    set macro_time [arrival $clock_pin]
    set earliest ""
    foreach flop $flops {
      set time [arrival $flop]
      if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
        set earliest $time
      }
    }
    if {$earliest eq ""} {
      result "$name ${port}_CLK" 0 "no $role flop found"
      continue
    }
    set lead [expr {$earliest - $macro_time}]
    result "$name ${port}_CLK" [expr {$lead >= -$max_port_lag}] \
      [format "%s port %.3f ns, its %d %s flops from %.3f ns, lead %.3f ns, bound -%.2f ns" [clock_of $clock_pin] \
        $macro_time [llength $flops] $role $earliest $lead $max_port_lag]
  }
}

if {$failures > 0} {
  puts "check: $failures items failed at the $corner corner"
  exit 1
}
puts "check: every item passed at the $corner corner"
