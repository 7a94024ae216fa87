# Registers on the upper levels of a clock tree
#
# The tree builder can leave a register on a net of its upper levels, beside
# the clock buffers of the level below. Such a register takes that net's long
# wire and slow edge: in run final-2 four register clock pins had 610 ps of
# transition at the typical corner, against the 150 ps that sign-off allows.
# Each such register gets a buffer of its own beside its clock pin, so that
# it sees the edge of one short wire. The tree's own buffers are named
# clkbuf_* by the builder; the delay buffers in front of clock gates are not
# tree levels and do not count.
proc buffer_trunk_registers {clocks prefix report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  set queue {}
  foreach clock $clocks {
    lappend queue [[$block findBTerm $clock] getNet]
  }
  set seen [dict create]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set tree_buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gclk [$inst findITerm GCLK]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        if {[string match clkbuf_* [$inst getName]]} {
          incr tree_buffers
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } elseif {$gclk ne "NULL"} {
        if {[$gclk getNet] ne "NULL"} {
          lappend queue [$gclk getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend registers $iterm
      }
    }
    if {$tree_buffers > 0 && [llength $registers] > 0} {
      foreach iterm $registers {
        lappend found [list $net $iterm]
      }
    }
  }
  set added 0
  foreach entry $found {
    lassign $entry net iterm
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $name/CLK]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    puts $report [format "%-48s on %-32s buffer %s_%d" $name [$net getName] $prefix $added]
    incr added
  }
  puts $report "registers on upper tree levels: $added, each given a buffer"
  close $report
  puts [exec cat $report_file]
  return $added
}

# nets of the clock trees, through buffers, inverters and clock gates
proc clock_tree_nets {clocks} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock $clocks {
    lappend queue [[$block findBTerm $clock] getNet]
  }
  set seen [dict create]
  set nets {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gclk [$inst findITerm GCLK]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } elseif {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
        lappend queue [$gclk getNet]
      }
    }
  }
  return $nets
}

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock nets over the fanout limit
# The builder bounds the leaf clusters only. A tree whose upper levels get no
# buffer leaves its root driving every buffer of the level below (16 in one
# run), so the loads of such a net are split by x into groups under the
# limit, each behind a buffer of the driver's type. All loads of the net get
# the same extra stage, which keeps that tree balanced.
proc split_wide_clock_nets {clocks limit prefix report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  set added 0
  foreach net [clock_tree_nets $clocks] {
    while {[llength [set loads [clock_net_loads $net]]] > $limit} {
      set driver [$net getFirstOutput]
      set master sg13g2_buf_8
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set master [[[$driver getInst] getMaster] getName]
      }
      set placed {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $x $y $iterm]
      }
      set placed [lsort -integer -index 0 $placed]
      set count [llength $placed]
      set groups [expr {($count + $limit - 1) / $limit}]
      set size [expr {($count + $groups - 1) / $groups}]
      puts $report [format "%-44s %3d loads, %2d groups of %s" [$net getName] $count $groups $master]
      for {set first 0} {$first < $count} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
          lassign $entry x y iterm
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $group]
        insert_buffer -buffer_cell $master -load_pins $pins \
          -location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]] \
          -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        incr added
      }
    }
  }
  puts $report "clock nets split: $added buffers added"
  close $report
  puts [exec cat $report_file]
  return $added
}

# every clock net within the fanout limit, or the stage stops
proc check_clock_fanout {clocks limit report_file} {
  set report [open $report_file w]
  set over 0
  set worst 0
  foreach net [clock_tree_nets $clocks] {
    set count [llength [clock_net_loads $net]]
    set worst [expr {max($worst, $count)}]
    if {$count > $limit} {
      puts $report [format "%-44s %3d loads, limit %d" [$net getName] $count $limit]
      incr over
    }
  }
  puts $report "clock nets over the fanout limit of $limit: $over, largest fanout $worst"
  close $report
  puts [exec cat $report_file]
  if {$over > 0} {
    error "clock nets over the fanout limit, see $report_file"
  }
}
