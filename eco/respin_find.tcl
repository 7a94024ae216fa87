# cell functions from the Liberty read by the caller
proc cell_function {master output} {
  set key $master/$output
  if {[info exists ::cell_functions($key)]} {
    return $::cell_functions($key)
  }
  set function ""
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL" && $cell ne ""} {
    set inputs {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[sta::liberty_port_direction $port] eq "input"} {
        lappend inputs [$port bus_name]
      } elseif {[$port bus_name] eq $output} {
        set function [$port function]
      }
    }
    $iterator finish
    foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
      if {$name ni $inputs} {
        set function ""
        break
      }
    }
  }
  if {$function ne ""} {
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$pins(&)} function
    set function [string map {* & + |} $function]
  }
  set ::cell_functions($key) $function
  return $function
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net is a source when a port, a register, a macro or nothing drives it.
proc net_source {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  expr {[cell_function [$master getName] [[$driver getMTerm] getName]] eq ""}
}

proc sequential_inst {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"
        && [cell_function [$master getName] [$mterm getName]] eq ""} {
      return 1
    }
  }
  return 0
}

proc driver_inputs {net} {
  set inputs {}
  foreach iterm [[[net_driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# sources of a net's cone, or "wide" past the limit
proc net_support {net {limit 24}} {
  set name [$net getName]
  if {[info exists ::net_supports($name)]} {
    return $::net_supports($name)
  }
  if {[net_source $net]} {
    set support [list $name]
  } else {
    set support {}
    foreach iterm [driver_inputs $net] {
      set part [net_support [$iterm getNet] $limit]
      if {$part eq "wide"} {
        set support wide
        break
      }
      set support [lsort -unique [concat $support $part]]
      if {[llength $support] > $limit} {
        set support wide
        break
      }
    }
  }
  set ::net_supports($name) $support
  return $support
}

# value of a net for the source values in ::source_values
proc net_value {net} {
  set name [$net getName]
  if {[info exists ::source_values($name)]} {
    return $::source_values($name)
  }
  if {[info exists ::net_values($name)]} {
    return $::net_values($name)
  }
  if {[net_source $net]} {
    error "no value given for source net $name"
  }
  set driver [net_driver $net]
  foreach iterm [driver_inputs $net] {
    set pins([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
  }
  set value [expr [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]]
  set ::net_values($name) $value
  return $value
}

proc evaluate {net values} {
  array unset ::source_values
  array unset ::net_values
  array set ::source_values $values
  net_value $net
}

# Searches the fanout of the given source nets, in breadth-first order, for a
# net whose function of exactly those sources equals the reference procedure,
# which takes a dict of variable values, or its complement. Every assignment
# is tried. Returns the net and 1 for a complement.
proc find_function {title variables reference {depth 6}} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach {variable net} $variables {
    dict set sources [$net getName] $variable
  }
  set count [dict size $sources]
  set seen [dict create]
  set frontier [lmap {variable net} $variables {set net}]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set candidate [$output getNet]
          if {[dict exists $seen [$candidate getName]] || [net_source $candidate]} continue
          dict set seen [$candidate getName] 1
          lappend next $candidate
          set support [net_support $candidate]
          if {$support eq "wide"} continue
          set inside 1
          foreach source $support {
            if {![dict exists $sources $source]} {
              set inside 0
            }
          }
          if {!$inside} continue
          set match 1
          set inverse 1
          for {set code 0} {$code < (1 << $count)} {incr code} {
            set values {}
            set arguments [dict create]
            set bit 0
            dict for {source variable} $sources {
              set value [expr {($code >> $bit) & 1}]
              lappend values $source $value
              dict set arguments $variable $value
              incr bit
            }
            if {[evaluate $candidate $values] == [$reference $arguments]} {
              set inverse 0
            } else {
              set match 0
            }
            if {!$match && !$inverse} break
          }
          if {$match || $inverse} {
            return [list $candidate $inverse]
          }
        }
      }
    }
    set frontier $next
  }
  return {NULL 0}
}

# combinational cone of a register's data input, net name -> net
proc data_cone {inst} {
  set cone [dict create]
  set stack [list [[$inst findITerm D] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $cone [$net getName]]} continue
    dict set cone [$net getName] $net
    if {[net_source $net]} continue
    foreach iterm [driver_inputs $net] {
      lappend stack [$iterm getNet]
    }
  }
  return $cone
}

proc identity_cell {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set function [cell_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
  if {[regexp {^\$pins\((\w+)\)$} $function - pin]} {
    return buffer
  }
  if {[regexp {^!\$pins\((\w+)\)$} $function - pin]} {
    return inverter
  }
  return ""
}

# The enable of a group of registers that load only while it is active: the
# one net of their data cones, outside their own data sources, that every
# frontier net reaches back to through buffers and inverters. Returns the net,
# its value that holds every register, and, for a root to be gated, its loads
# inside the cones.
proc enable_root {title registers data_pattern {gated 0}} {
  set cone [dict create]
  foreach inst $registers {
    set cone [dict merge $cone [data_cone $inst]]
  }
  set data_sources {}
  set enable_nets [dict create]
  dict for {name net} $cone {
    if {[net_source $net]} {
      set driver [net_driver $net]
      set source_name [expr {$driver eq "NULL" ? $name : [[$driver getInst] getName]}]
      if {[string match $data_pattern $source_name]} {
        lappend data_sources $name
        continue
      }
    }
  }
  dict for {name net} $cone {
    set support [net_support $net 64]
    if {$support eq "wide"} {
      error "$title: the data cone net $name has a support too wide to judge"
    }
    set local 0
    foreach source $support {
      if {$source in $data_sources} {
        set local 1
      }
    }
    if {!$local} {
      dict set enable_nets $name $net
    }
  }

  # frontier nets, and the root behind their buffers and inverters
  set data_pins [lmap inst $registers {set inst [$inst findITerm D]}]
  set roots [dict create]
  dict for {name net} $enable_nets {
    set frontier 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$iterm in $data_pins} {
        set frontier 1
      }
      # a register's other inputs, such as its scan data, are no data path
      if {[sequential_inst [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [dict exists $cone [[$output getNet] getName]]
            && ![dict exists $enable_nets [[$output getNet] getName]]} {
          set frontier 1
        }
      }
    }
    if {!$frontier} continue
    set root $net
    while {[identity_cell $root] ne "" && ![net_source $root]} {
      set input [[lindex [driver_inputs $root] 0] getNet]
      if {![dict exists $enable_nets [$input getName]]} break
      set root $input
    }
    dict set roots [$root getName] $root
  }
  if {[dict size $roots] != 1} {
    error "$title: expected one enable root, found [dict size $roots] ([dict keys $roots])"
  }
  set root [lindex [dict values $roots] 0]

  # Loads to be gated, each with its polarity against the root. A buffer or
  # inverter of the root is moved whole where nothing outside the cones hangs
  # behind it, and otherwise its own cone loads are moved.
  set moves {}
  set sources_by_polarity [dict create]
  if {$gated} {
    set pending [list [list $root 0]]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net polarity
      set pending [lrange $pending 1 end]
      if {![dict exists $sources_by_polarity $polarity]} {
        dict set sources_by_polarity $polarity $net
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$iterm in $data_pins} {
          lappend moves [list $iterm $polarity]
          continue
        }
        set inst [$iterm getInst]
        if {[sequential_inst $inst]} continue
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        if {$output eq "" || ![dict exists $cone [$output getName]]} continue
        set kind [identity_cell $output]
        if {$kind ne "" && [dict exists $enable_nets [$output getName]]
            && [cone_foreign $output $cone $data_pins] ne ""} {
          lappend pending [list $output [expr {$polarity ^ ($kind eq "inverter")}]]
          continue
        }
        set foreign [cone_foreign $output $cone $data_pins]
        if {$foreign ne ""} {
          error "$title: [$output getName], behind the enable root [$root getName], also feeds $foreign outside the registers' cones"
        }
        lappend moves [list $iterm $polarity]
      }
    }
    if {![llength $moves]} {
      error "$title: the enable root [$root getName] has no load inside the registers' cones"
    }
  }

  # the root value that holds every register, or clears one that has no hold
  set sources {}
  foreach inst $registers {
    set support [net_support [[$inst findITerm D] getNet] 64]
    set sources [lsort -unique [concat $sources $support]]
  }
  set hold_values {}
  foreach root_value {0 1} {
    set holds 1
    foreach inst $registers {
      set data [[$inst findITerm D] getNet]
      set output [[$inst findITerm Q] getNet]
      set keeps 1
      set clears 1
      expr {srand(7)}
      for {set trial 0} {$trial < 256} {incr trial} {
        set values [list [$root getName] $root_value]
        foreach source $sources {
          if {$source eq [$root getName]} continue
          lappend values $source [expr {int(rand() * 2)}]
        }
        set value [evaluate $data $values]
        if {![dict exists $values [$output getName]] || $value != [dict get $values [$output getName]]} {
          set keeps 0
        }
        if {$value != 0} {
          set clears 0
        }
      }
      if {!$keeps && !$clears} {
        set holds 0
        break
      }
    }
    if {$holds} {
      lappend hold_values $root_value
    }
  }
  if {[llength $hold_values] != 1} {
    error "$title: the enable root [$root getName] holds the registers at [llength $hold_values] values"
  }
  return [list $root [lindex $hold_values 0] $moves $sources_by_polarity]
}

# the first pin outside the cones, or a register pin, that a net reaches
proc cone_foreign {net cone data_pins} {
  set stack [list $net]
  set checked [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $checked [$net getName]]} continue
    dict set checked [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $data_pins} continue
      set inst [$iterm getInst]
      if {[sequential_inst $inst]} {
        return [$inst getName]/[[$iterm getMTerm] getName]
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {![dict exists $cone [[$output getNet] getName]]} {
          return [$inst getName]/[[$iterm getMTerm] getName]
        }
        lappend stack [$output getNet]
      }
    }
  }
  return ""
}

# Metal1 and Metal2 shapes of every routed signal net that fall on a spare
# group, by group, so that a spare whose pins lie under held wires can be
# passed over: the router cannot move a held wire to reach such a pin.
proc index_spare_shapes {groups {tile 10000}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tiles [dict create]
  dict for {group box} $groups {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
        dict lappend tiles $i,$j $group
      }
    }
  }
  set via_boxes [dict create]
  set ::group_shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    foreach shape [eco_route_wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via_name x y
        if {![dict exists $via_boxes $via_name]} {
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            set via [$block findVia $via_name]
          }
          set boxes {}
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {Metal1 Metal2}} {
              lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_boxes $via_name $boxes
        }
        set rects {}
        foreach box [dict get $via_boxes $via_name] {
          lassign $box layer bx1 by1 bx2 by2
          lappend rects [list $layer [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
        }
      } elseif {[lindex $shape 0] in {Metal1 Metal2}} {
        set rects [list $shape]
      } else {
        continue
      }
      foreach rect $rects {
        lassign $rect layer x1 y1 x2 y2
        set hit {}
        for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
          for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
            if {[dict exists $tiles $i,$j]} {
              lappend hit {*}[dict get $tiles $i,$j]
            }
          }
        }
        foreach group [lsort -unique $hit] {
          lassign [dict get $groups $group] gx1 gy1 gx2 gy2
          if {$x2 < $gx1 || $x1 > $gx2 || $y2 < $gy1 || $y1 > $gy2} continue
          dict lappend ::group_shapes $group [list $name $layer $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

# A pin is open when some part of its width is clear of other nets' Metal2
# across its height, with room for a via landing and its spacing, and no
# other net's Metal1 touches it.
proc pin_open {group iterm ignore {margin 340}} {
  set box [$iterm getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set free [list [list $x1 $x2]]
  if {![dict exists $::group_shapes $group]} {
    return 1
  }
  foreach shape [dict get $::group_shapes $group] {
    lassign $shape net layer sx1 sy1 sx2 sy2
    if {$net in $ignore} continue
    if {$layer eq "Metal1"} {
      if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
        return 0
      }
      continue
    }
    if {$sy2 < $y1 - $margin || $sy1 > $y2 + $margin} continue
    set cut_x1 [expr {$sx1 - $margin}]
    set cut_x2 [expr {$sx2 + $margin}]
    set remaining {}
    foreach interval $free {
      lassign $interval a b
      if {$cut_x2 <= $a || $cut_x1 >= $b} {
        lappend remaining $interval
        continue
      }
      if {$cut_x1 > $a} {
        lappend remaining [list $a $cut_x1]
      }
      if {$cut_x2 < $b} {
        lappend remaining [list $cut_x2 $b]
      }
    }
    set free $remaining
    if {![llength $free]} {
      return 0
    }
  }
  return 1
}
