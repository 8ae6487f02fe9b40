# Parasitics of the routed database

source flow/corners.tcl
set ::clock_tree_built 1
open_stage route
extract_corner_parasitics $build_dir/route
