# ECO revision session set-up

source flow/corners.tcl
set ::clock_tree_built 1

# Base build
set base_dir build/xsenc
if {[info exists ::env(XSENC_ECO_BASE)]} {
  set base_dir $::env(XSENC_ECO_BASE)
}

# Open a database with the revision's constraints
proc open_eco_database {path} {
  read_db $path
  read_constraints eco/xsenc_eco_func.sdc eco
  source $::platform_dir/setRC.tcl
}

# Worst slack at the sample and stream ports, setup at slow and hold at fast
proc report_port_slack {stage title file_name} {
  set groups [list \
    samples from [get_ports {pix_data[*] pix_lval pix_fval}] \
    tready from [get_ports m_axis_tready] \
    stream to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]]
  set out [open $file_name a]
  puts $out $title
  puts $out [format "  %-8s %9s %9s" ports setup hold]
  foreach {group direction ports} $groups {
    set row [list $group]
    foreach {delay scene} {max slow min fast} {
      set path [lindex [find_timing_paths -$direction $ports -path_delay $delay -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} {
        lappend row none
      } else {
        lappend row [format %.3f [get_property $path slack]]
      }
    }
    puts $out [format "  %-8s %9s %9s" {*}$row]
    puts [format "$stage: %-8s ports setup %7s at slow, hold %7s at fast" {*}$row]
  }
  puts $out ""
  close $out
}

# Note where every net's pins stand
# A net whose pins were moved, added or removed loses its wires, so that
# the router connects it again. Block pins count with their shapes.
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
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend net_pins [list [$bterm getName] $shapes]
    }
    dict set pins [$net getName] [lsort $net_pins]
  }
  return $pins
}

# Destroy the wires of every net whose pins changed
proc clear_changed_wires {stage pins_before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "$stage: $changed nets changed and are routed again"
  return $changed
}

# Route the changed nets, then repair their antennas
# The fill comes out before the diodes go in, to leave them room. The
# caller fills the gaps again.
proc route_changed_nets {stage} {
  set drc_report $::report_dir/${stage}_drc.rpt
  utl::teeStringBegin
  detailed_route -output_drc $drc_report -verbose 1
  set route_log [utl::teeStringEnd]
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "$stage: antenna repair, round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp
    utl::teeStringBegin
    detailed_route -output_drc $drc_report -verbose 1
    set route_log [utl::teeStringEnd]
  }
  check_antennas -report_file $::report_dir/${stage}_antennas.rpt
  set violations [regexp -all -inline -line {Number of violations = [0-9]+} $route_log]
  puts "$stage: [lindex $violations end] after the last detailed route"
  return [lindex $violations end]
}
