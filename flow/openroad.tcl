# OpenROAD session set-up

source flow/config.tcl
set_thread_count $threads

# Timing views
foreach lib [corner_libs slow] {
  read_liberty $lib
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc_file view} {
  set ::env(XSENC_SDC_VIEW) $view
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-03[0-9][0-9]\].*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc_file ($view) names objects that do not exist:\n[join $unmatched \n]"
  }
  puts "constraints: read $sdc_file as the $view view, every name matched"
}

# Open the database of an earlier stage with the flow's constraints
proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_constraints flow/xsenc_func.sdc flow
  source $::platform_dir/setRC.tcl

  # Estimate clock wires on the routed clock nets' layers
  # The platform estimates clock wires at 2.49 ohm and 0.145 fF per um.
  # The routed clock nets of commit a30f8e4 ran 79 mm on Metal2, 146 mm on
  # Metal3, 32 mm on Metal4 and 19 mm on Metal5, which averages 1.66 ohm and
  # 0.170 fF per um. With the platform's figures the tree stage read 0.608
  # ns of core_clk skew where the routed database read 0.373 ns, and 0.487
  # ns with these.
  set_wire_rc -clock -resistance 1.664e-3 -capacitance 1.704e-4
}

# Write the database of this stage, whole or not at all
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.tmp
  file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
  puts "$stage: wrote $::build_dir/$stage.odb"
}
