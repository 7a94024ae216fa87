proc eco_route_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # patches, which the path iterator leaves out
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_RECT} continue
    lassign [$decoder getPoint] x y
    lassign [eco_route_patch $wire [$decoder getJunctionId]] x1 y1 x2 y2
    lappend shapes [list [[$decoder getLayer] getName] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }

  # the masks, not the order in which the router wrote the paths
  return [lsort $shapes]
}

# The decoder's getRect returns its corners through references, which the Tcl
# binding cannot pass, so the offsets are read from the wire's own data.
proc eco_route_patch {wire index} {
  if {([$wire getOpcode $index] & 0x1f) != 14} {
    error "eco_route: no patch at index $index of net [[$wire getNet] getName]"
  }
  set offsets {}
  for {set i $index} {$i < $index + 4} {incr i} {
    lappend offsets [$wire getData $i]
  }
  return $offsets
}

proc eco_route_decode {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op \
      $odb::dbWireDecoder_END_DECODE {
        break
      } $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[eco_route_patch $wire [$decoder getJunctionId]]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } default {
        error "eco_route: opcode $op in net [$net getName] is not handled"
      }
  }
  return $ops
}

# wires of every signal net outside the given list
proc eco_route_snapshot_wires {routed} {
  set skip [dict create]
  foreach name $routed {
    dict set skip $name 1
  }
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $skip [$net getName]]} continue
    dict set snapshot [$net getName] [eco_route_wire_shapes $net]
  }
  return $snapshot
}

proc eco_route_write_wires {file {routed {}}} {
  set fh [open $file w]
  dict for {name shapes} [eco_route_snapshot_wires $routed] {
    puts $fh [list $name $shapes]
  }
  close $fh
}

proc eco_route_read_wires {file} {
  set snapshot [dict create]
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    dict set snapshot {*}$line
  }
  close $fh
  return $snapshot
}

# Fails when a held net has changed, and writes each changed net with its
# first differing shape to the report. Nets in the skip list are not held.
proc eco_route_check_held {snapshot report {skip {}}} {
  set block [ord::get_db_block]
  foreach name $skip {
    dict unset snapshot $name
  }
  set changed {}
  set removed {}
  set shape_count 0
  dict for {name before} $snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend removed $name
      continue
    }
    set after [eco_route_wire_shapes $net]
    if {$before ne "none"} {
      incr shape_count [llength $before]
    }
    if {$after eq $before} continue
    if {$before eq "none" || $after eq "none"} {
      lappend changed [list $name "wire before: [expr {$before ne "none"}], after: [expr {$after ne "none"}]"]
      continue
    }
    set index 0
    while {[lindex $before $index] eq [lindex $after $index]} {
      incr index
    }
    lappend changed [list $name "shape $index was {[lindex $before $index]}, is {[lindex $after $index]}\
      ([llength $before] shapes before, [llength $after] after)"]
  }

  set fh [open $report w]
  puts $fh "held nets: [dict size $snapshot], shapes: $shape_count"
  puts $fh "held nets changed: [llength $changed]"
  foreach item $changed {
    puts $fh "  [lindex $item 0]: [lindex $item 1]"
  }
  puts $fh "nets removed from the netlist: [llength $removed]"
  foreach name $removed {
    puts $fh "  $name"
  }
  close $fh

  if {[llength $changed]} {
    error "eco_route: [llength $changed] held nets changed, first [lindex $changed 0 0]: [lindex $changed 0 1] (see $report)"
  }
  return [expr {[dict size $snapshot] - [llength $removed]}]
}
