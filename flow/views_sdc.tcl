# Constraints of one mode

source flow/views.tcl
read_parasitics

# Read the mode as sign-off reads it
# The port budgets take their reference flops from the clock arrivals of
# this layout, so the written SDC names those flops and no longer needs the
# sign-off helper or the environment.
set mode func
if {[info exists ::env(XSENC_VIEW_MODE)]} {
  set mode $::env(XSENC_VIEW_MODE)
}
read_mode $mode

write_sdc -no_timestamp $views_dir/xsenc_$mode.sdc
puts "views: wrote $views_dir/xsenc_$mode.sdc"
