set dir $::env(ECO_ROUTE_DIR)
source $::env(ECO_ROUTE_SCRIPTS)/eco_route_check.tcl

proc read_lines {file} {
  set fh [open $file]
  set lines [split [string trimright [read $fh] \n] \n]
  close $fh
  return $lines
}

foreach lef [read_lines $dir/eco_route_lefs.txt] {
  read_lef $lef
}
read_def $dir/eco_route_in.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set routed [dict create]
foreach line [read_lines $dir/eco_route_nets.txt] {
  set name [lindex $line 0]
  if {[$block findNet $name] eq "NULL"} {
    error "eco_route: net $name is not in the DEF"
  }
  dict set routed $name 1
}

# held nets become special nets with fixed wires
set held 0
set boxes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {[dict exists $routed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_route_wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held as special nets, $boxes shapes, [expr {[clock seconds] - $start}] s"

proc drc_markers {file} {
  if {![file exists $file]} {
    error "eco_route: the router wrote no violation report"
  }
  set markers {}
  foreach line [read_lines $file] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      lappend markers {}
    } elseif {[regexp {^srcs: (.*)$} $line - sources]} {
      # split on blanks: as a Tcl list the escaped brackets of bus nets
      # would lose their backslashes and match no net
      set nets {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source - name]} {
          lappend nets $name
        }
      }
      lset markers end $nets
    }
  }
  return $markers
}

source $::env(ECO_ROUTE_SCRIPTS)/routing_layers.tcl
global_route -congestion_report_file $dir/eco_route_congestion.rpt -verbose

# A changed pin can lie under a held wire, which the router cannot move. When
# release is allowed, a short first pass finds the held nets in violations,
# clock nets excepted, and the calling session routes them again as well.
set release_allowed $::env(ECO_ROUTE_RELEASE)
# the last iteration of detailed routing; a caller that tries again with
# other cells can stop a route that does not converge early
set end_iter 64
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
set report $dir/eco_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter [expr {$release_allowed ? 5 : $end_iter}] -verbose 1
set markers [drc_markers $report]
set release [dict create]
foreach nets $markers {
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set release $name 1
    }
  }
}
if {$release_allowed && [dict size $release]} {
  set fh [open $dir/eco_route_summary.txt w]
  puts $fh [list insts [llength [$block getInsts]] held $held violations [llength $markers] \
    release [dict keys $release]]
  close $fh
  exit
}
if {$release_allowed && [llength $markers]} {
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
  set markers [drc_markers $report]
}

# wires of the rerouted nets, for the calling session
set fh [open $dir/eco_route_wires.txt w]
foreach name [dict keys $routed] {
  puts $fh [list $name [eco_route_decode [$block findNet $name]]]
}
close $fh

set fh [open $dir/eco_route_summary.txt w]
puts $fh [list insts [llength [$block getInsts]] held $held violations [llength $markers] release {}]
close $fh
