# Synthesis of the frame-done logic

yosys -import
source flow/config.tcl
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -overwrite -setattr liberty_cell $cell_lib

# Map for area, because these paths have most of a cycle to spare
read_slang -D SYNTHESIS --top frame_done_delta eco/frame_done/delta.sv
hierarchy -check -top frame_done_delta
synth -top frame_done_delta -flatten -noabc
set dont_use_args {}
foreach cell $cell_dont_use {
  lappend dont_use_args -dont_use $cell
}
set constraints_file $build_dir/delta_abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 6.0"
close $constraints
abc -script "+strash;dch;map -a;topo" \
  -liberty $cell_lib {*}$dont_use_args -constr $constraints_file
opt_clean -purge
yosys rename -enumerate -pattern cell_% t:sg13g2_*
check -assert -mapped
tee -o $report_dir/delta_cells.txt stat -liberty $cell_lib

# Write the cells for the ECO stage
file mkdir $build_dir
write_json $build_dir/delta.json
write_verilog -noattr $build_dir/delta.v
