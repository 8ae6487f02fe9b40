# Final database of the frame-done block

source flow/corners.tcl
set ::clock_tree_built 1
open_stage eco

# Write the hand-off views
# The database and the DEF are written ahead of extraction, because
# extract_parasitics drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
puts "final: wrote $build_dir/final.def, final.v and final.sdc"

# Extract the routed parasitics
extract_corner_parasitics $build_dir/final
read_corner_parasitics $build_dir/final

set summary $report_dir/final_summary.txt
file delete $summary
report_slack final "Frame-done block, extracted parasitics" $summary
report_sram_reads final "SRAM read data at slow, routed" $summary

# Paths through the new logic at slow (setup) and fast (hold)
# The new cells are the four flops of STATUS bit 8's event path and the
# cells named eco_frame_done_*.
set block [ord::get_db_block]
set new_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_frame_done_* $name] && ![regexp {^u_axil_regs\.(event_first|event_second|event_third|status)\\\[8\\\]\$} $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
puts "final: [llength $new_pins] output pins of new cells"
set out [open $summary a]
puts $out "Paths through the new logic, one per endpoint"
foreach {delay scene} {max slow min fast} {
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -through $new_pins -path_delay $delay -scenes $scene -group_path_count 100 -endpoint_path_count 1] {
    set line [format "  %-5s at %-4s %8.3f ns  from %s to %s" $kind $scene [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $out $line
    puts "final: $line"
  }
}
puts $out ""
close $out
report_checks -through $new_pins -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $report_dir/final_new_paths.txt
report_checks -through $new_pins -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  >> $report_dir/final_new_paths.txt

report_checks -path_delay min_max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/final_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report_dir/final_worst_paths.txt

# Antennas and design area
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "final: $antennas antenna violations"
report_design_area
