# Liberty timing model

source flow/views.tcl
read_parasitics

# Read the functional mode without input drivers
# write_timing_model counts an input's driving cell into every arc from that
# input, the clock pins' arcs too, and the chip adds its own driver.
set ::env(XSENC_SDC_DRIVERS) 0
read_mode func

# Check that every input switches ideally
set driven {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_property $port slew_max] > 0.0} {
    lappend driven [get_full_name $port]
  }
}
if {[llength $driven]} {
  error "inputs with a driving cell or slew in the functional SDC: [join [lrange $driven 0 9] {, }]"
}
puts "views: every input of the functional mode switches with zero slew"

# Write the model
write_timing_model -library_name xsenc_$corner -cell_name xsenc $views_dir/xsenc_$corner.lib
puts "views: wrote $views_dir/xsenc_$corner.lib"
