# Drivers of SRAM inputs in front of the pin edge
#
# Every SRAM has its pins on one edge, and a driver that placement puts behind
# a macro row reaches them round the row's end, a detour that the placement
# estimate of the wire does not see (run final-4: 0.3 pF and 0.76 ns of slew
# at history data pins). The SRAM loads of each net are grouped by the space
# that their pin edges face. A buffer or inverter that drives one such group
# and nothing else is moved in front of it; any other driver gets a buffer
# there for the group. The caller's detailed_placement legalizes the cells.

proc macro_front_y {inst} {
  set box [$inst getBBox]
  set halo [expr {int(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "MX"} {
    return [expr {[$box yMax] + $halo}]
  }
  return [expr {[$box yMin] - $halo}]
}

proc crosses_macro {macro_boxes x y0 y1} {
  if {$y0 > $y1} { lassign [list $y0 $y1] y1 y0 }
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y1 > $by0 && $y0 < $by1} { return 1 }
  }
  return 0
}

proc keep_macro_drivers_in_front {buffer_master prefix report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      dict set nets [$net getName] $net
    }
  }

  set moved 0
  set added 0
  set lines {}
  set serial 0
  dict for {name net} $nets {
    set driver ""
    set macro_loads {}
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_loads [list [macro_front_y [$iterm getInst]] $iterm]
      } else {
        incr other_loads
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_tie* $driver_master]} continue
    lassign [$driver getAvgXY] found x y

    # loads whose fronts lie within 150 um of each other face one space
    set groups {}
    set group {}
    set last ""
    foreach load [lsort -integer -index 0 $macro_loads] {
      if {$last ne "" && [lindex $load 0] - $last > 150 * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $load
      set last [lindex $load 0]
    }
    if {[llength $group] > 0} { lappend groups $group }

    foreach group $groups {
      set behind 0
      set front_x 0
      set front_y 0
      foreach load $group {
        lassign $load front iterm
        if {[crosses_macro $macro_boxes $x $y $front]} { set behind 1 }
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr front_x $pin_x
        incr front_y $front
      }
      if {!$behind} continue
      set front_x [expr {$front_x / [llength $group]}]
      set front_y [expr {$front_y / [llength $group]}]

      if {$other_loads == 0 && [llength $groups] == 1 && [regexp {^sg13g2_(buf|inv)_} $driver_master]} {
        $driver_inst setLocation $front_x $front_y
        $driver_inst setPlacementStatus PLACED
        incr moved
        lappend lines [format "moved %-40s %-14s %-30s %d loads" [$driver_inst getName] $driver_master $name [llength $group]]
        continue
      }

      # a buffer of its own for the group
      set buffer_name "${prefix}_[incr serial]"
      while {[$block findInst $buffer_name] ne "NULL"} { set buffer_name "${prefix}_[incr serial]" }
      set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $net }
        if {[$pin isOutputSignal]} { $pin connect $buffer_net }
      }
      foreach load $group {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      $buffer setLocation $front_x $front_y
      $buffer setPlacementStatus PLACED
      incr added
      lappend lines [format "added %-40s %-14s %-30s %d loads" $buffer_name [$buffer_master getName] $name [llength $group]]
    }
  }

  set file [open $report w]
  puts $file "macro input nets [dict size $nets], drivers moved $moved, buffers added $added"
  foreach line $lines { puts $file $line }
  close $file
  puts "macro drivers: [dict size $nets] nets, $moved drivers moved, $added buffers added"
  return [expr {$moved + $added}]
}
