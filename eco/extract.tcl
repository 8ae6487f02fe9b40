# Parasitics of the database with the moved pins

source eco/session.tcl
open_eco_database $build_dir/pins.odb
extract_corner_parasitics $build_dir/pins
