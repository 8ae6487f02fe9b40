# Corner parasitics

# Copy a nominal SPEF for one corner
# The kit's extraction rules give one nominal corner. The slow corner reads
# the capacitance 12% higher and the fast corner 12% lower, as maximum and
# minimum RC, by scaling the SPEF's capacitance unit.
proc write_corner_spef {stem corner} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set in [open $stem.spef]
  set out [open ${stem}_$corner.spef w]
  set unit_found 0
  while {!$unit_found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set unit_found 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$unit_found} {
    error "no '*C_UNIT 1 PF' line in $stem.spef"
  }
}
