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
