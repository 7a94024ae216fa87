set ::clock_tree_built 1
set input 5_4_eco
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/eco_route.tcl

set out $build/reports

source flow/scripts/routing_layers.tcl

# Sizing of the last setup misses on the routed wires
#
# In run final-5 the second round left one endpoint 0.027 ns short at the
# slow corner (the history's operand select), and a third resizer round could
# not run on these wires: on their global routes it stopped with RSZ-0074, and
# without them it crashed in the router's callbacks. Each cell that drives a
# slow edge on a failing path is therefore taken one size up here, and only
# the nets of the resized cells are routed again.
eco_route_write_wires $build/eco3_wires_start.txt
eco_route_save_wires $build/eco3_wires_start.ops
source flow/scripts/extraction.tcl
source flow/scripts/corner_parasitics.tcl
write_spef $build/5_5_eco_start.spef
puts "eco3: [eco_route_restore_wires $build/eco3_wires_start.ops] wires restored after extraction"
estimate_parasitics -placement
read_corner_spefs $build/5_5_eco_start.spef
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/eco3_start_timing.txt
puts [exec cat $out/eco3_start_timing.txt]

set block [ord::get_db_block]
set start_snapshot [eco_route_cell_snapshot]
global_route -congestion_report_file $out/eco3_global_congestion.rpt
global_route -start_incremental

# the next drive strength of the same function, or nothing
proc next_size {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> function size]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${function}_(\[0-9\]+)\$" [$master getName] -> other] && $other > $size} {
        if {$best eq "" || $other < [lindex $best 0]} { set best [list $other [$master getName]] }
      }
    }
  }
  return [lindex $best 1]
}

set slew_limit 0.35
set resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  tee -quiet -variable report {report_checks -path_delay max -scenes slow -group_path_count 20 \
    -endpoint_path_count 1 -slack_max 0.05 -fields {fanout cap slew} -digits 3}
  set changed 0
  foreach line [split $report \n] {
    # fanout cap slew delay time edge pin (cell)
    if {![regexp {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \((sg13g2_\S+)\)} $line -> slew inst_name master_name]} continue
    if {$slew < $slew_limit || [dict exists $resized $inst_name]} continue
    if {[regexp {^sg13g2_s?d[fl]} $master_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
    set bigger [next_size $master_name]
    if {$bigger eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized $inst_name "$master_name $bigger"
    incr changed
  }
  puts "eco3: pass $pass, $changed cells one size up"
  if {$changed == 0} break
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}
# SRAM outputs over their capacitance limit get a buffer in front of the pin
# for their loads (run final-5: the version store's B_DOUT[10] at 64.25 fF
# against 64 fF), since the repair leaves macro pins alone.
source flow/scripts/macro_drivers.tcl
# The list of violators leaves out this pin, so the worst pin is read until
# it is no SRAM output.
set buffered 0
for {set try 0} {$try < 10} {incr try} {
  tee -quiet -variable caps {report_check_types -max_capacitance -digits 4}
  set inst_name ""
  foreach line [split $caps \n] {
    regexp {^\s*(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name
  }
  if {$inst_name eq "" || [dict exists $resized "$inst_name/$pin_name"]} break
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} break
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} break
  set net [$iterm getNet]
  set name "eco3_macro_out_[incr buffered]"
  set load_net [odb::dbNet_create $block "${name}_net"]
  foreach load [$net getITerms] {
    if {$load eq $iterm} continue
    $load disconnect
    $load connect $load_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $net }
    if {[$pin isOutputSignal]} { $pin connect $load_net }
  }
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x [macro_front_y $inst]
  $buffer setPlacementStatus PLACED
  dict set resized $name "buffer for $inst_name/$pin_name"
  dict set resized "$inst_name/$pin_name" "buffered by $name"

  # The pin's net keeps its extracted wire until it is routed again, so it
  # would read as over the limit once more: each pin is buffered once.
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}
puts "eco3: $buffered SRAM outputs buffered"

set file [open $out/eco3_resized.txt w]
dict for {name change} $resized { puts $file "$name $change" }
close $file

detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_corner_spefs $build/5_5_eco_start.spef
timing_summary $out/eco3_sized_timing.txt
puts [exec cat $out/eco3_sized_timing.txt]

# only the changed nets lose their wires
set changed [eco_route_changed_nets $start_snapshot]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco3: [dict size $resized] cells resized, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco3_congestion.rpt
detailed_route -output_drc $out/eco3_drc.rpt -droute_end_iter 64 -verbose 1

set round 0
while {[check_antennas -report_file $out/eco3_antennas.txt] > 0 && $round < 3} {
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
  detailed_route -output_drc $out/eco3_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

set changed [lsort -unique $changed]
set report [open $out/eco3_rerouted.txt w]
puts $report "nets rerouted: [llength $changed]"
foreach name $changed { puts $report "  $name" }
close $report
if {[catch {eco_route_check_held [eco_route_read_wires $build/eco3_wires_start.txt] $out/eco3_held.txt $changed} message]} {
  puts "eco3: $message"
}
puts [exec head -3 $out/eco3_held.txt]

write_db $build/5_5_eco.odb
