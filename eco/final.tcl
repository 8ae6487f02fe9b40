# Final database of the ECO revision

source eco/session.tcl
open_eco_database $build_dir/repair.odb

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

# Time the revision at its budgets
set summary $report_dir/final_summary.txt
file delete $summary
report_slack final "ECO revision, extracted parasitics, revised budgets" $summary
report_port_slack final "Ports, revised budgets" $summary
report_sram_reads final "SRAM read data at slow, routed" $summary
report_checks -path_delay min_max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded > $report_dir/final_worst_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded >> $report_dir/final_worst_paths.txt
report_checks -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] -path_delay min_max -scenes slow \
  -group_path_count 3 -endpoint_path_count 1 -fields {cap slew} > $report_dir/final_stream_paths.txt
report_checks -from [get_ports m_axis_tready] -path_delay max -scenes slow -fields {cap slew} \
  >> $report_dir/final_stream_paths.txt

# Antennas and design area
set antennas [check_antennas -report_file $report_dir/final_antennas.rpt]
puts "final: $antennas antenna violations"
report_design_area
