# LEF abstract

source flow/views.tcl

# Obstruct every used layer over the whole outline
# The block's signals and grid fill Metal1 to TopMetal1 between the macros,
# so the chip routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $views_dir/xsenc_unordered.lef
puts "views: wrote $views_dir/xsenc_unordered.lef"

# Write the team's pin order for the reordering script
source flow/pins.tcl
set out [open $views_dir/pin_order.txt w]
puts $out [join $pin_order \n]
close $out
puts "views: wrote $views_dir/pin_order.txt"
