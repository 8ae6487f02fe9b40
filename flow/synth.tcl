# Synthesis

yosys -import
source flow/config.tcl
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_libs [corner_libs slow]
set macro_libs [lrange $slow_libs 1 end]

# Read the cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate with the hierarchy kept for the count
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
puts "synth: reading [llength $rtl_files] sources"
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Map arrays to registers one element at a time
# The slang front end turns every unpacked array into a memory. Left to the
# generic memory passes, the write ports of an array written element by
# element in a generate loop are merged into wide words, and the flops are
# then named after word and bit of that wider word (product_offset[1][3]
# would hold element 4). Mapping each memory to registers here names every
# flop array[element][bit], as in the RTL.
yosys proc
memory_map

# Generic synthesis
# State machines keep their encoding, because a recoded state register
# loses its name. The recoded b_stage of dwt53 (one hot, two of its flops
# unnamed) left the proof against the RTL unable to pair word_level of
# cg_gather, which registers a function of it.
synth -top $design -run :fine -nofsm
synth -top $design -run fine: -noabc

# Keep register names through mapping
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dont_use_args {}
foreach cell $cell_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic for delay
# The delay-oriented mapping script met timing on IHP where ABC's default
# script missed by more than a nanosecond. Its buffers are removed at the
# floorplan, since placement repairs fanout with real wires.
setundef -zero
set constraints_file $build_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 6.0"
close $constraints
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints_file

# Tie cells and feedthrough buffers
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Count by module before flattening
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_modules.json stat -json -top $design {*}$stat_args
tee -q -o $report_dir/synth_modules.txt stat -top $design {*}$stat_args

# Flatten and write
flatten
opt_clean -purge
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v

# Write the cell report
proc cell_types {stat_file} {
  set handle [open $stat_file]
  set text [read $handle]
  close $handle
  return [json::json2dict [string range $text [string first "\{" $text] end]]
}

proc lib_areas {libs} {
  set areas {}
  foreach lib $libs {
    set handle [open $lib]
    set cell ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
        dict set areas $cell $area
        set cell ""
      }
    }
    close $handle
  }
  return $areas
}

set areas [lib_areas $slow_libs]
set flat [cell_types $report_dir/synth_stat.json]
set top_types [dict get $flat modules \\$design num_cells_by_type]

set total 0
set buffers 0
set ties 0
set flops 0
set macros 0
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
dict for {type count} $top_types {
  if {![dict exists $areas $type]} {
    error "synth: no Liberty area for cell $type"
  }
  set area [expr {[dict get $areas $type] * $count}]
  if {$type in $macro_masters} {
    incr macros $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr total $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* $type]} {
    incr buffers $count
  } elseif {$type in {sg13g2_tiehi sg13g2_tielo}} {
    incr ties $count
  }
  if {[dict exists $scan_twin $type]} {
    incr flops $count
    set area [expr {[dict get $areas [dict get $scan_twin $type]] * $count}]
  } elseif {[string match sg13g2_*df* $type]} {
    error "synth: flop $type has no scan twin in the flow settings"
  }
  set scan_area [expr {$scan_area + $area}]
}
set logic [expr {$total - $buffers - $ties}]

# Count each module with its submodules, without buffers and ties
set hier [cell_types $report_dir/synth_modules.json]
set module_types [dict get $hier modules]
proc module_cells {module} {
  global module_types macro_masters
  if {[info exists ::module_cache($module)]} {
    return $::module_cache($module)
  }
  set count 0
  dict for {type number} [dict get $module_types \\$module num_cells_by_type] {
    if {[dict exists $module_types \\$type]} {
      incr count [expr {$number * [module_cells $type]}]
    } elseif {$type ni $macro_masters && ![string match sg13g2_buf_* $type] && $type ni {sg13g2_tiehi sg13g2_tielo}} {
      incr count $number
    }
  }
  set ::module_cache($module) $count
  return $count
}

set report [open $build_dir/synth_report.txt w]
puts $report "Potto-XSENC synthesis at the slow corner (sg13g2_stdcell_slow_1p08V_125C)"
puts $report ""
puts $report [format "%-44s %12d" "standard cells" $total]
puts $report [format "%-44s %12d" "logic cells, without buffers and ties" $logic]
puts $report [format "%-44s %12d" "buffers" $buffers]
puts $report [format "%-44s %12d" "tie cells" $ties]
puts $report [format "%-44s %12d" "flops" $flops]
puts $report [format "%-44s %12d" "macros" $macros]
puts $report [format "%-44s %12.0f" "standard cell area (um2)" $cell_area]
puts $report [format "%-44s %12.0f" "with flops at scan-flop area (um2)" $scan_area]
puts $report [format "%-44s %12.0f" "macro area (um2)" $macro_area]
puts $report ""
# Uniquified modules are named TYPE$PATH, so each one is a single instance
set by_type {}
set rows {}
dict for {module info} $module_types {
  set name [string range $module 1 end]
  if {$name in $macro_masters} continue
  set type [lindex [split $name \$] 0]
  set path [expr {$name eq $design ? $design : [lindex [split $name \$] 1]}]
  set cells [module_cells $name]
  lappend rows [list $path $type $cells]
  dict incr by_type $type 0
  dict set by_type $type [expr {[dict get $by_type $type] + $cells}]
  dict lappend type_instances $type $path
}

puts $report "Logic cells by module type, with submodules, before flattening"
puts $report ""
puts $report [format "%-20s %9s %10s" "module" "instances" "cells"]
foreach type [lsort [dict keys $by_type]] {
  puts $report [format "%-20s %9d %10d" $type [llength [dict get $type_instances $type]] [dict get $by_type $type]]
}
puts $report ""
puts $report "Logic cells by instance, with submodules, before flattening"
puts $report ""
puts $report [format "%-40s %-20s %10s" "instance" "module" "cells"]
foreach row [lsort -index 0 $rows] {
  puts $report [format "%-40s %-20s %10d" {*}$row]
}
puts $report ""
puts $report "Logic whose outputs go unused across a module boundary is counted above"
puts $report "and removed once the netlist is flattened, so the module counts can add"
puts $report "up to more than the flat total."
close $report
puts "synth: [format {%d logic cells, %d flops, %d buffers, %d ties} $logic $flops $buffers $ties]"
puts "synth: wrote $build_dir/synth.v and $build_dir/synth_report.txt"
