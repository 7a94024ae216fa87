set ::eco_route_scripts [file dirname [file normalize [info script]]]
set ::eco_route_rerouted {}
source $::eco_route_scripts/eco_route_check.tcl

proc eco_route_signal_net {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc eco_route_cell_snapshot {} {
  set block [ord::get_db_block]
  set snapshot [dict create inst {} net {}]
  foreach inst [$block getInsts] {
    dict set snapshot inst [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {![eco_route_signal_net $net]} continue
    dict set snapshot net [$net getName] [eco_route_net_terms $net]
  }
  return $snapshot
}

proc eco_route_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# nets with a pin added, removed, moved or resized since the snapshot
proc eco_route_changed_nets {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot inst]
  set connections [dict get $snapshot net]
  set changed [dict create]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_route_signal_net $net]} {
        dict set changed [$net getName] 1
      }
    }
  }

  foreach net [$block getNets] {
    if {![eco_route_signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $connections $name]
        || [dict get $connections $name] ne [eco_route_net_terms $net]} {
      dict set changed $name 1
    }
  }
  return [lsort [dict keys $changed]]
}

proc eco_route_lefs {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(FLOW_BUILD)/sram_lef
  set lefs [list $platform/lef/sg13g2_tech.lef]
  foreach lib [[ord::get_db] getLibs] {
    set name [$lib getName]
    if {$name eq "sg13g2_stdcell"} {
      lappend lefs $platform/lef/sg13g2_stdcell.lef
    } elseif {[file exists $sram_dir/$name.lef]} {
      lappend lefs $sram_dir/$name.lef
    } else {
      error "eco_route: no LEF found for library $name"
    }
  }
  return $lefs
}

proc eco_route_encode {net ops} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
  if {![llength $ops]} return
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]

  foreach op $ops {
    set operands [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        lassign $operands layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $operands junction type
        $encoder newPath [dict get $junctions $junction] $type
      }
      short {
        lassign $operands junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      vwire {
        lassign $operands junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $operands id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $operands id x y extension
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $operands id name
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "eco_route: via $name of net [$net getName] is not in the technology"
        }
        dict set junctions $id [$encoder addTechVia $via]
      }
      via {
        lassign $operands id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "eco_route: via $name of net [$net getName] is not in the block"
        }
        dict set junctions $id [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$operands
      }
      default {
        error "eco_route: cannot encode [lindex $op 0] in net [$net getName]"
      }
    }
  }
  $encoder end
}

# Extraction orders every wire, which drops the router's patches and rewrites
# the paths at pin access points in a form that the router reads back as
# diagonal wires (DRT-1010). Save the wires before it and restore them after.
proc eco_route_save_wires {file} {
  set fh [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_route_signal_net $net] || [$net getWire] eq "NULL"} continue
    puts $fh [list [$net getName] [eco_route_decode $net]]
  }
  close $fh
}

proc eco_route_restore_wires {file} {
  set block [ord::get_db_block]
  set count 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $fh
      error "eco_route: net $name of $file is not in the block"
    }
    eco_route_encode $net $ops
    incr count
  }
  close $fh
  return $count
}

# Route the nets again in a scratch session in which every other net is a
# special net whose wires are fixed shapes, and copy the new wires back.
# With release_rounds at 0 no other net is touched, as a metal-only ECO needs.
proc eco_route_nets {nets work_dir report {threads ""} {release_rounds 1}} {
  set block [ord::get_db_block]
  if {$threads eq ""} {
    set threads $::env(FLOW_THREADS)
  }
  file mkdir $work_dir
  set start [clock seconds]

  # nets to route
  set routed [dict create]
  set missing {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
    } elseif {[eco_route_signal_net $net]} {
      dict set routed [$net getName] 1
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {![eco_route_signal_net $net] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![dict exists $routed [$net getName]]} {
      lappend unrouted [$net getName]
      dict set routed [$net getName] 1
    }
  }
  set routed [lsort [dict keys $routed]]
  if {![llength $routed]} {
    error "eco_route: no net to route"
  }
  foreach net [$block getNets] {
    if {[eco_route_signal_net $net] && [$net getWire] ne "NULL" && [$net isWireOrdered]} {
      error "eco_route: extraction has ordered the wire of [$net getName], restore the wires first"
    }
  }

  set held [eco_route_snapshot_wires $routed]

  # scratch session, again with the released nets when it releases any
  set fh [open $work_dir/eco_route_lefs.txt w]
  puts $fh [join [eco_route_lefs] \n]
  close $fh
  write_def $work_dir/eco_route_in.def
  set released {}
  set scratch_time 0
  for {set round 0} {$round <= $release_rounds} {incr round} {
    set fh [open $work_dir/eco_route_nets.txt w]
    foreach name [concat $routed $released] {
      puts $fh [list $name]
    }
    close $fh
    file delete -force $work_dir/eco_route_wires.txt $work_dir/eco_route_summary.txt
    set scratch_start [clock seconds]
    catch {
      exec env ECO_ROUTE_DIR=$work_dir ECO_ROUTE_SCRIPTS=$::eco_route_scripts \
        ECO_ROUTE_RELEASE=[expr {$round < $release_rounds}] \
        openroad -exit -no_init -no_splash -threads $threads \
        $::eco_route_scripts/eco_route_scratch.tcl >& $work_dir/eco_route_scratch_$round.log
    } message
    incr scratch_time [expr {[clock seconds] - $scratch_start}]
    if {![file exists $work_dir/eco_route_summary.txt]} {
      error "eco_route: scratch session failed ($message), see $work_dir/eco_route_scratch_$round.log"
    }
    set fh [open $work_dir/eco_route_summary.txt]
    set summary [read $fh]
    close $fh
    if {[dict get $summary insts] != [llength [$block getInsts]]} {
      error "eco_route: scratch session read [dict get $summary insts] cells, the block has [llength [$block getInsts]]"
    }
    if {![llength [dict get $summary release]]} break
    lappend released {*}[dict get $summary release]
    puts "eco_route: round $round releases [llength [dict get $summary release]] held nets"
  }
  set violations [dict get $summary violations]

  # splice
  set fh [open $work_dir/eco_route_wires.txt]
  set spliced {}
  set empty {}
  while {[gets $fh line] >= 0} {
    lassign $line name ops
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $fh
      error "eco_route: scratch session returned unknown net $name"
    }
    eco_route_encode $net $ops
    lappend spliced $name
    if {![llength $ops]} {
      lappend empty $name
    }
  }
  close $fh
  if {[lsort $spliced] ne [lsort [concat $routed $released]]} {
    error "eco_route: scratch session returned [llength $spliced] of [llength $routed] + [llength $released] nets"
  }

  set held_count [eco_route_check_held $held $work_dir/eco_route_held.txt $released]
  lappend ::eco_route_rerouted {*}$routed {*}$released

  set fh [open $report w]
  puts $fh "nets rerouted: [llength $routed]"
  puts $fh "held nets released and rerouted: [llength $released]"
  puts $fh "nets held: $held_count (wires unchanged)"
  puts $fh "router violations: $violations"
  puts $fh "rerouted nets left without wires: [llength $empty]"
  puts $fh "named nets not in the block: [llength $missing]"
  puts $fh "unrouted nets added to the list: [llength $unrouted]"
  puts $fh "scratch session: $scratch_time s, total: [expr {[clock seconds] - $start}] s"
  puts $fh ""
  puts $fh "rerouted nets"
  foreach name $routed {
    puts $fh "  $name"
  }
  foreach {title names} [list "released" $released "left without wires" $empty \
                            "not in the block" $missing "added as unrouted" $unrouted] {
    if {[llength $names]} {
      puts $fh ""
      puts $fh $title
      foreach name $names {
        puts $fh "  $name"
      }
    }
  }
  close $fh
  puts "eco_route: [llength $routed] nets rerouted, [llength $released] released, $held_count held,\
    $violations router violations, [expr {[clock seconds] - $start}] s"
  return $violations
}

# The end of an ECO round, once the changed nets have lost their wires:
# detailed routing of those nets, up to three rounds of antenna repair (each
# routing only the nets that a diode joined), the list of nets rerouted and
# the held-wire comparison against the wires saved at the round's start.
proc eco_route_finish {tag out changed start_wires} {
  set block [ord::get_db_block]
  detailed_route -output_drc $out/${tag}_drc.rpt -droute_end_iter 64 -verbose 1

  set round 0
  while {[check_antennas -report_file $out/${tag}_antennas.txt] > 0 && $round < 3} {
    set before_diodes [eco_route_cell_snapshot]
    repair_antennas sg13g2_antennanp
    set diode_nets [eco_route_changed_nets $before_diodes]
    foreach name $diode_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    lappend changed {*}$diode_nets
    detailed_route -output_drc $out/${tag}_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }

  # nets rerouted, and wires of other nets that the router moved
  set changed [lsort -unique $changed]
  set report [open $out/${tag}_rerouted.txt w]
  puts $report "nets rerouted: [llength $changed]"
  foreach name $changed { puts $report "  $name" }
  close $report
  if {[catch {eco_route_check_held [eco_route_read_wires $start_wires] $out/${tag}_held.txt $changed} message]} {
    puts "$tag: $message"
  }
  puts [exec head -3 $out/${tag}_held.txt]
}

# Destroy the wires of the named nets; returns how many had wires.
proc eco_route_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
