# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twin]

# Group the scan flops by clock
# Chains 0 to 5 take the core_clk flops, chain 6 the axil_clk flops and
# chain 7 the link_clk flops, so no chain crosses a domain.
set domain_flops {}
foreach clock {core_clk axil_clk link_clk} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ni $scan_masters} {
      error "scan: [$inst getName] is not a scan flop"
    }
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}
set counted [tcl::mathop::+ {*}[lmap clock [dict keys $domain_flops] {llength [dict get $domain_flops $clock]}]]
set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_total
  }
}
if {$counted != $scan_total} {
  error "scan: $counted flops have one clock of three, but the design has $scan_total scan flops"
}

# Pair each synchronizer first stage with its second stage
# The second stage follows its first stage in the chain, so a first stage
# feeds only the flop that already samples it, and no chain can end on one.
proc is_first_stage {inst} {
  return [string match {*.meta$_*} [$inst getName]]
}

# Placement may have buffered the first stage's output
proc second_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  error "scan: no second stage samples [$inst getName]"
}

set follower {}
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    if {[is_first_stage $inst]} {
      dict set follower $inst [second_stage $inst]
    }
  }
}
set followers [dict values $follower]

# Order flops in a serpentine
# Bands of 30 um are walked west to east and back, so that each link of the
# chain joins near neighbours and mostly stays inside one clock cluster.
set band_height [expr {30.0 * $dbu}]
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $::band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $::follower $inst]} {
      lappend order [dict get $::follower $inst]
    }
  }
  return $order
}

proc leaders {flops} {
  set kept {}
  foreach inst $flops {
    if {$inst ni $::followers} {
      lappend kept $inst
    }
  }
  return $kept
}

# Split core_clk into six strips of equal count
set ordered {}
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [leaders [dict get $domain_flops core_clk]]]
set strip [expr {int(ceil([llength $core_flops] / 6.0))}]
for {set chain 0} {$chain < 6} {incr chain} {
  lappend ordered core_clk [serpentine [lrange $core_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]]
}
lappend ordered axil_clk [serpentine [leaders [dict get $domain_flops axil_clk]]]
lappend ordered link_clk [serpentine [leaders [dict get $domain_flops link_clk]]]

# Check that every flop is on exactly one chain
set stitched {}
foreach {clock order} $ordered {
  lappend stitched {*}$order
}
if {[llength $stitched] != $scan_total || [llength [lsort -unique $stitched]] != $scan_total} {
  error "scan: [llength $stitched] places on the chains for $scan_total scan flops"
}

# Connect scan enable to every flop
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Free the scan outputs from their tie cell
# Destroy the ties in net name order. The port buffers take over the freed
# database ids, and a sort of object handles follows memory addresses, so the
# ids and then the detailed route changed from one run to the next.
set tie_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    lappend tie_nets [$net getName]
    $port disconnect
  }
}
foreach net_name [lsort -unique $tie_nets] {
  set net [$block findNet $net_name]
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from scan_in to scan_out
set report [open $report_dir/scan_chains.txt w]
set chain 0
foreach {clock order} $ordered {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[string map {. _ $ _ \\ {} \[ _ \] _} [$inst getName]]"]
      [$inst findITerm Q] connect $previous
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  puts "scan: chain $chain, $clock, [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}
close $report
