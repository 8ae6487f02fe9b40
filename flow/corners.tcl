# Two-corner session

source flow/openroad.tcl
source flow/parasitics.tcl

# Add the fast corner
# The session set-up reads the slow Liberty alone. Hold is repaired and
# reported at both corners, so both become scenes of the one functional mode.
foreach lib [corner_libs fast] {
  read_liberty $lib
}
define_scene slow -mode default -liberty [corner_libs slow]
define_scene fast -mode default -liberty [corner_libs fast]

set clock_names {core_clk axil_clk link_clk}

# Worst slack and failing endpoints of each clock at each corner
proc report_slack {stage title file_name} {
  set out [open $file_name a]
  puts $out $title
  puts $out [format "  %-8s %-6s %9s %9s %7s %9s %9s %7s" clock corner setup tns failing hold tns failing]
  foreach clock $::clock_names {
    foreach scene {slow fast} {
      set row [list $clock $scene]
      foreach delay {max min} {
        # Read each slack at once, because the next search frees these paths
        set worst [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene -group_path_count 1] 0]
        set worst_slack none
        if {$worst ne ""} {
          set worst_slack [format %.3f [get_property $worst slack]]
        }
        set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
          set total [expr {$total + [get_property $path slack]}]
        }
        lappend row $worst_slack [format %.3f $total] [llength $failing]
      }
      puts $out [format "  %-8s %-6s %9s %9s %7s %9s %9s %7s" {*}$row]
      puts [format "$stage: %-8s %-4s setup %7s tns %8s (%d), hold %7s tns %8s (%d)" {*}$row]
    }
  }
  puts $out ""
  close $out
}

# Read data of every SRAM at the slow corner, by name
proc report_sram_reads {stage title file_name} {
  set out [open $file_name a]
  puts $out $title
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set dout_pins [get_pins -quiet "$name/B_DOUT*"]
    if {![llength $dout_pins]} {
      set dout_pins [get_pins "$name/A_DOUT*"]
    }
    set path [lindex [find_timing_paths -through $dout_pins -path_delay max -scenes slow -group_path_count 1] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "  %-36s %8.3f ns  %s" $name $slack $endpoint]
    puts [format "$stage: %-36s read slack %7.3f ns" $name $slack]
  }
  puts $out ""
  close $out
}

# Extract the routed parasitics for both corners
# Extraction drops the router's patches from the database, so a session
# that extracts never writes it back.
proc extract_corner_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach scene {slow fast} {
    write_corner_spef $stem $scene
  }
  puts "parasitics: extracted $stem.spef with slow and fast copies"
}

proc read_corner_parasitics {stem} {
  foreach scene {slow fast} {
    read_spef -corner $scene ${stem}_$scene.spef
  }
}

# End long SRAM input nets on a buffer at the macro
# The macros' Liberty limits input slew to 0.595 ns at the slow corner, and
# the repairs see that limit. Hold repair, though, leaves the last buffer of
# a delay chain beside the launching flop, up to 560 um from the pin, and
# such wires read up to 0.71 ns once extracted where the estimate had them
# under the limit. Every SRAM input whose driver stands farther than
# max_distance from the pin, or whose slew at slow exceeds target, gets one
# buffer just outside the macro edge nearest its pins, so the long wire ends
# on a standard-cell input and the macro pin is driven over a few microns.
# A pin with under 1 ns of setup slack is left to the report, because the
# buffer costs about 0.1 ns there. The buffer's delay adds to hold slack.
proc end_sram_inputs {stage max_distance target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$distance <= $max_distance && $slew <= $target} continue
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path ne "" && [get_property $path slack] < 1.0} {
        puts [format "$stage: %s at %.3f ns and %.0f um left unbuffered, setup slack %.3f ns" \
          [get_full_name $pin] $slew $distance [get_property $path slack]]
        continue
      }
      dict lappend groups [list [$net getName] [$inst getName]] [list $pin $iterm $slew $distance]
    }
  }

  set count 0
  dict for {key members} $groups {
    lassign $key net_name inst_name
    set box [[$block findInst $inst_name] getBBox]
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin iterm slew distance
      lappend pins $pin
      set pin_box [$iterm getBBox]
      set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      puts [format "$stage: %s at %.3f ns, driver %.0f um away, buffered" [get_full_name $pin] $slew $distance]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # Place the buffer 3 um outside the macro edge nearest its pins
    set gap [expr {3.0 * $dbu}]
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] edge_distance x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    if {[llength $pins] == 1} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
        -buffer_name ${stage}_sram -net_name ${stage}_sram_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name ${stage}_sram -net_name ${stage}_sram_net
    }
    incr count
  }
  puts "$stage: $count buffers at SRAM inputs farther than $max_distance um or over $target ns"
  return $count
}
