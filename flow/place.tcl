# Global placement

source flow/openroad.tcl
open_stage pdn
set_dont_use $cell_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place timing-driven
# Routability mode stays off. Its estimate counts the tiles over the macros,
# where only Metal5 is free, as overflowed (a quarter of the tiles in the
# first runs), so it never reached its target and only repeated iterations.
# Congestion is judged by a global route in the reports instead.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb

# Stitch the scan chains by location
# The ports are buffered after stitching, because the scan ports have no
# loads before it.
source flow/scan_stitch.tcl
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

save_stage place
