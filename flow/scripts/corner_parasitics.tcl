# Corner parasitics
# Sign-off times its slow corner with the extracted capacitance times 1.12
# (max RC) and its fast corner with it times 0.88 (min RC); resistance stays
# nominal. Its SPEFs differ from the nominal one only in their *C_UNIT line.
# The flow reads the same scaling, so that repair sees the sign-off's wires.
set ::corner_capacitance {slow 1.12 typ 1 fast 0.88}

# a copy of the nominal SPEF with the corner's capacitance unit, in dir
proc corner_spef {spef corner dir} {
  set scale [dict get $::corner_capacitance $corner]
  set scaled [file join $dir "[file rootname [file tail $spef]]_$corner.spef"]
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $scaled} found] || $found != 1} {
    error "the capacitance unit of $spef was not scaled for the $corner corner"
  }
  return $scaled
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner [file dirname $spef]]
  }
}
