set input 3_4_detail_place
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl

set out $build/reports
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops that read them. Their pins are taken off before the
# tree is built and joined to leaves of the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock tree
# The Liberty fanout limit of 8 applies to clock nets too, so clusters hold
# at most 8 sinks and the trunk is buffered every 200 um. Dummy loads are off
# because the builder finds no layout for them here (CTS-0118), and the tree
# gets no wide-wire rule, which can stop later timing repair (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load
source flow/scripts/clock_sinks.tcl
split_wide_clock_nets {clk reg_clk} 8 clkbuf_split $out/cts_split.txt

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return $nets
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# flops within a few gates of an SRAM's outputs
proc readers_of {macro depth} {
  set readers {}
  set front [list $macro]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach sink [sinks_of [$pin getNet]] {
          set load [$sink getInst]
          set name [$load getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          if {[$load findITerm CLK] ne "NULL"} {
            lappend readers $name
          } elseif {![[$load getMaster] isBlock]} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return $readers
}

# Each SRAM pin joins the leaf below its own clock that holds the most flops
# reading the SRAM, among leaves with room under the fanout limit. Without
# such a leaf the nearest one with room is taken, and a gated clock that only
# the SRAM used gets its pin back.
set report [open $out/cts_sram_clocks.txt w]
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set readers [readers_of $inst 4]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_score {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set sinks [sinks_of $net]
    if {[llength $sinks] >= 8} continue
    set count 0
    set flops 0
    foreach sink $sinks {
      set name [[$sink getInst] getName]
      if {[lsearch -exact $readers $name] >= 0} {
        incr count
      }
      if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] findITerm Q] ne "NULL"} {
        incr flops
      }
    }
    if {$flops == 0 && [llength $sinks] > 0} continue
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set score [list [expr {-$count}] $distance]
    if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && $distance < [lindex $best_score 1])} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name has room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts $report [format "%-40s %-6s %-16s -> %-28s readers %3d  %7.1f um" [$inst getName] \
    [[$iterm getMTerm] getName] $root_name [$best getName] [expr {-[lindex $best_score 0]}] [lindex $best_score 1]]
}
close $report
puts [exec cat $out/cts_sram_clocks.txt]

# registers that the builder left on upper tree levels
estimate_parasitics -placement
buffer_trunk_registers {clk reg_clk} clock_sink $out/cts_clock_sinks.txt

# legalize the tree
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/rxeq.sdc

# gated branches
# The builder leaves the flops behind clock gates about half a nanosecond
# ahead of the ungated ones, which costs that much on every path into them.
# Buffers go in front of each gate until its flops' mean arrival is within
# half a buffer of the ungated flops of the same clock.
proc flops_below {net} {
  set flops {}
  foreach tree_net [tree_nets $net] {
    foreach sink [sinks_of $tree_net] {
      if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] findITerm Q] ne "NULL"} {
        lappend flops "[[$sink getInst] getName]/CLK"
      }
    }
  }
  return $flops
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL" || $path eq ""} continue
    set sum [expr {$sum + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0]"
  }
  return [expr {$sum / $count}]
}

set report [open $out/cts_gates.txt w]
set delay_count 0
foreach clock {clk reg_clk} {
  set root [[$block findBTerm $clock] getNet]
  set reference [mean_arrival [flops_below $root]]
  set gates {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach tree_net [tree_nets $net] {
      foreach sink [sinks_of $tree_net] {
        set gclk [[$sink getInst] findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        lappend queue [$gclk getNet]
        set flops [flops_below [$gclk getNet]]
        if {[llength $flops] == 0} continue
        set inst [$sink getInst]
        lappend gates [list [mean_arrival [list [$inst getName]/CLK]] $inst $flops]
      }
    }
  }
  foreach entry [lsort -real -index 0 $gates] {
    lassign $entry -> inst flops
    set before [mean_arrival $flops]
    set added 0
    while {$added < 10 && $reference - [mean_arrival $flops] > 0.06e-9} {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins [$inst getName]/CLK]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
      incr delay_count
      incr added
    }
    puts $report [format "%-44s %-7s %4d flops  %6.3f -> %6.3f ns, ungated %6.3f ns, %2d buffers" [$inst getName] \
      $clock [llength $flops] [expr {$before * 1e9}] [expr {[mean_arrival $flops] * 1e9}] [expr {$reference * 1e9}] $added]
  }
}
close $report
puts [exec cat $out/cts_gates.txt]

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# port budgets follow the tree
# The constraints are read again once the tree exists, so that the port
# delays count from its mean arrival at the registers.
estimate_parasitics -placement
read_sdc flow/constraints/rxeq.sdc

check_clock_fanout {clk reg_clk} 8 $out/cts_fanout.txt
timing_summary $out/cts_timing.txt
report_clock_skew -setup -digits 3 > $out/cts_skew.txt
report_clock_skew -hold -digits 3 >> $out/cts_skew.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 > $out/cts_latency_$corner.txt
}
puts [exec cat $out/cts_timing.txt $out/cts_skew.txt]

write_db $build/4_1_cts.odb
