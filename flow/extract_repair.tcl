# Parasitics of the repaired database

source flow/corners.tcl
set ::clock_tree_built 1
open_stage repair
extract_corner_parasitics $build_dir/repair
