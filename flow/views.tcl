# Hand-off view session

source flow/config.tcl
set_thread_count $threads

set views_dir $build_dir/views
if {[info exists ::env(XSENC_VIEWS)]} {
  set views_dir $::env(XSENC_VIEWS)
}
file mkdir $views_dir

# Read one corner's Liberty alone
# A session with a second corner loaded gives every timing view the slow
# corner's clock-to-output, so each corner gets a session of its own.
set corner slow
if {[info exists ::env(XSENC_VIEW_CORNER)]} {
  set corner $::env(XSENC_VIEW_CORNER)
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

read_db $build_dir/final.odb
puts "views: read $build_dir/final.odb at the $corner corner"

# Read this corner's parasitics
proc read_parasitics {} {
  set spef $::views_dir/xsenc_$::corner.spef
  read_spef $spef
  puts "views: read $spef"
}

# Read the SDC of one mode and stop on any name that matches nothing
# The ECO revision brings its own functional SDC in XSENC_VIEW_FUNC_SDC.
proc read_mode {mode} {
  set ::clock_tree_built 1
  set sdc flow/xsenc_$mode.sdc
  if {$mode eq "func" && [info exists ::env(XSENC_VIEW_FUNC_SDC)]} {
    set sdc $::env(XSENC_VIEW_FUNC_SDC)
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*STA-03[0-9][0-9]\].*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  puts "views: read $sdc, every name matched"
}
