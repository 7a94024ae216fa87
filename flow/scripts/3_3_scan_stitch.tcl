set input 3_2_spares
source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global source_of
  set name [$net getName]
  if {![info exists source_of($name)]} {
    set source_of($name) [trace_clock $net]
  }
  return $source_of($name)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
set domains {clk reg_clk}
array set flops {clk {} reg_clk {}}
array set domain_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set source [clock_source $clock]
  if {[lsearch $domains $source] < 0} {
    error "scan flop [$inst getName] is clocked from '$source', not from clk or reg_clk"
  }
  lappend flops($source) $inst
  set domain_of([$inst getName]) $source
}

# A flop whose data comes straight from a flop of the other clock, or whose
# reset comes straight from a reset port, is a synchronizer stage, and no
# chain may end on it.
proc first_stage {inst} {
  global domain_of
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [llength [[$reset getNet] getBTerms]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {[info exists domain_of($driver)] && $domain_of($driver) ne $domain_of([$inst getName])} {
      return 1
    }
  }
  return 0
}

# chains 0 to 7 share the clk flops in columns of equal count, chain 8 takes reg_clk
set chains {}
set columns 8
set ordered [lsort -integer -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $flops(clk)]
set size [expr {int(ceil(double([llength $ordered]) / $columns))}]
for {set chain 0} {$chain < $columns} {incr chain} {
  lappend chains $chain clk [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
}
lappend chains 8 reg_clk $flops(reg_clk)

# Each chain is built backwards by nearest neighbour from the flop nearest
# its scan output pin, so that the output's long wire never loads a
# functional net and the scan input's long wire drives only a scan input.
proc order_chain {members pin} {
  set pin_box [[lindex [$pin getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set points {}
  foreach inst $members {
    lappend points [list $inst {*}[center $inst] [first_stage $inst]]
  }
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] inst x y first
    if {$first} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} { error "every flop of a chain is a synchronizer's first stage" }
  set path {}
  while {[llength $points]} {
    lassign [lindex $points $best] inst x y
    lappend path $inst
    set points [lreplace $points $best $best]
    set best 0
    set best_distance -1
    set i 0
    foreach point $points {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
  }
  return [lreverse $path]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.txt w]
foreach {chain clock members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set path [order_chain $members $scan_out]

  # scan input to the first flop
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous $net
  set length 0
  foreach inst $path {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_q"]
    set length [expr {$length + 1}]
  }

  # the RTL ties the scan output low, and the last flop takes it over
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts $report [format "chain %d  %-7s %5d flops  first %s  last %s" $chain $clock $length \
    [[lindex $path 0] getName] [[lindex $path end] getName]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

write_db $build/3_3_scan_stitch.odb
