# Flow settings

set design xsenc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Run folders
set build_dir build/xsenc
if {[info exists ::env(XSENC_BUILD)]} {
  set build_dir $::env(XSENC_BUILD)
}
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

# Threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Design sources
package require json
set design_json design.json
if {[info exists ::env(XSENC_DESIGN_JSON)]} {
  set design_json $::env(XSENC_DESIGN_JSON)
}
set design_file [open $design_json]
set design_info [json::json2dict [read $design_file]]
close $design_file
set rtl_files [dict get $design_info files]
set macro_masters [dict get $design_info macros]

# Kit views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Macro views come from the kit's SRAM folder. The platform folder holds only
# the single-port macros, and its 512x64 Liberty gives DOUT a max_capacitance
# of 6.4e-14 pF, which stops repair_design (RSZ-0169). The kit's copy reads
# 0.064 pF and is otherwise the same.
proc kit_view {kind name} {
  foreach folder [list $::sram_dir $::platform_dir] {
    set path $folder/$kind/$name
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view $name in the kit's SRAM folder or the platform"
}

set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [kit_view lef $master.lef]
}

proc corner_libs {corner} {
  set libs [list $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib]
  foreach master $::macro_masters {
    lappend libs [kit_view lib ${master}_[dict get $::macro_corner_names $corner].lib]
  }
  return $libs
}

# Cell choices
set cell_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4

# Each flop is counted at the area of its scan twin, since scan replacement
# runs before placement.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
set target_utilization 0.52
if {[info exists ::env(XSENC_UTILIZATION)]} {
  set target_utilization $::env(XSENC_UTILIZATION)
}
set utilization_tolerance 0.01
set aspect_ratio 3.0
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set rail_layer Metal1
set strap_layers {Metal5 TopMetal1}

# Placement
set place_density 0.60
