# Netlists

source flow/views.tcl

# Find the masters without a signal pin
# These are the fill cells, which hold no device, so LVS has nothing to
# compare in them and the netlists leave them out.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical_only {}
dict for {name master} $masters {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical_only $name
  }
}
puts "views: leaving out [join [lsort $physical_only] {, }]"

# Write the logical and the power-aware netlist
write_verilog -remove_cells $physical_only $views_dir/xsenc.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/xsenc_pwr.v
puts "views: wrote $views_dir/xsenc.v and xsenc_pwr.v"
