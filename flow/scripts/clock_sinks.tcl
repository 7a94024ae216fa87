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
