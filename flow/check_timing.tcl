# Constraint check of the placed design

source flow/openroad.tcl
read_db $build_dir/place.odb
source $platform_dir/setRC.tcl

# Read one view of one mode
set view $::env(CHECK_VIEW)
set sdc_file [expr {$view eq "shift" ? "flow/xsenc_shift.sdc" : "flow/xsenc_func.sdc"}]
read_constraints $sdc_file $view

# Run the timer's own set-up checks
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set findings [split [string trim [utl::teeStringEnd]] \n]

# Every finding fails
set faults {}
foreach line $findings {
  if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $line]} continue
  lappend faults $line
}
if {[llength $faults]} {
  puts "checks: $view: [llength $faults] findings"
  foreach line [lrange $faults 0 29] {
    puts "checks:   $line"
  }
  error "checks: $view: the constraints leave [llength $faults] findings"
}
puts "checks: $view: every name matched and every endpoint is constrained"
