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

# rebuffer chains on failing paths
# Setup repair with rebuffering can string dozens of rebuffer cells along a
# path and then fail on it. In run final-10 the first round left 28 in a row
# behind one xnor of the feedback estimator's multiplier, 3.3 ns of the path
# to u_multiply_b.stage_high_reg[55] at -0.310 ns, which sizing cannot
# recover. The rebuffer cells on failing paths are removed ahead of this
# round's global route of every net, outside the incremental mode: on the
# saved routes of the second round the removal stopped with GRT-0703. An
# empty name list would strip every buffer, the clock tree too, so the call
# is skipped then.
tee -quiet -variable report {report_checks -path_delay max -scenes slow -group_path_count 200 \
  -endpoint_path_count 1 -slack_max 0 -digits 3}
set chain {}
foreach line [split $report \n] {
  if {[regexp {\s(rebuffer[0-9]+)/X \(sg13g2_buf_[0-9]+\)} $line -> name] && [lsearch -exact $chain $name] < 0} {
    lappend chain $name
  }
}
puts "eco3: [llength $chain] rebuffer cells on failing paths removed"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}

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

# A driver with no larger size (xnor2, o21ai) gets a buffer beside its output
# for every load of its net, so that it drives only the buffer's pin.
set driver_buffers 0
proc buffer_driver_output {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { return "" }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} { return "" }
  set name "eco3_driver_[incr ::driver_buffers]"
  set load_net [odb::dbNet_create $block "${name}_net"]
  foreach load [$net getITerms] {
    if {$load eq $output} continue
    $load disconnect
    $load connect $load_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $net }
    if {[$pin isOutputSignal]} { $pin connect $load_net }
  }
  lassign [$output getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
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
    if {$bigger eq ""} {
      set buffer [buffer_driver_output $inst_name]
      if {$buffer ne ""} {
        dict set resized $inst_name "$master_name, buffer $buffer for its loads"
        incr changed
      }
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized $inst_name "$master_name $bigger"
    incr changed
  }
  puts "eco3: pass $pass, $changed cells one size up or buffered"
  if {$changed == 0} break
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}
# slew on the extracted wires
# The first round repairs slew with a margin of 10%, but the later rounds
# move and size cells without it. Run repeat-1 left a size-1 o21ai driving
# 160 um, 2.593 ns at its load against the slow Liberty limit of 2.507, which
# the flow's extraction read lower. The driver of every pin above 85% of the
# limit is taken one size up, or buffered where it has no larger size.
set slew_limit [expr {0.85 * 2.5074}]
set_max_transition $slew_limit [current_design]
for {set pass 1} {$pass <= 3} {incr pass} {
  tee -quiet -variable report {report_check_types -max_slew -violators -scenes slow -digits 3}
  set changed 0
  set pins 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || [dict exists $resized $inst_name]} continue
    set master_name [[$inst getMaster] getName]
    set bigger [next_size $master_name]
    if {$bigger eq ""} {
      set buffer [buffer_driver_output $inst_name]
      if {$buffer eq ""} {
        puts "eco3: $inst_name can be neither sized nor buffered, slew at $pin_name stays"
        continue
      }
      dict set resized $inst_name "$master_name, buffer $buffer for slew at $pin_name"
      incr changed
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized $inst_name "$master_name $bigger for slew at $pin_name"
    incr changed
  }
  puts "eco3: slew pass $pass, $pins pins above [format %.3f $slew_limit] ns, $changed drivers one size up or buffered"
  if {$changed == 0} break
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}
tee -file $out/eco3_slew.txt {report_check_types -max_slew -violators -scenes slow -digits 3}
read_sdc flow/constraints/rxeq.sdc

# SRAM outputs near their capacitance limit get a buffer in front of the pin
# for their loads, since the repair leaves macro pins alone. Run final-5
# buffered the one pin over the limit here (the version store's B_DOUT[10],
# 64.25 fF against 64) and missed B_DOUT[17], which this session read at
# 63.9 fF and sign-off at 64.13: the flow's extraction reads these nets up to
# 0.25 fF low. Every SRAM output whose net reads above the limit less a
# margin of 3% is therefore buffered.
source flow/scripts/macro_drivers.tcl
set cap_margin 0.03

# the smallest max_capacitance in a macro's slow Liberty view, in pF
proc macro_cap_limit {master_name} {
  set file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master_name}_slow_1p08V_125C.lib
  set limit ""
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]
        && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  close $fh
  if {$limit eq ""} { error "eco3: no max_capacitance in $file" }
  return $limit
}

# the largest total capacitance of a net over the scenes, in pF
proc net_total_cap {net_name} {
  tee -quiet -variable text [list report_net -digits 5 $net_name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "eco3: no total capacitance for $net_name in: $text"
  }
  if {$high eq ""} { set high $low }
  return $high
}

set buffered 0
set cap_file [open $out/eco3_macro_caps.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set limit [macro_cap_limit [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set pin_name [[$iterm getMTerm] getName]
    set cap [net_total_cap [$net getName]]
    set over [expr {$cap > $limit * (1.0 - $cap_margin)}]
    puts $cap_file [format "%s/%s %.5f %.5f %s" [$inst getName] $pin_name $cap $limit [expr {$over ? "buffered" : "kept"}]]
    if {!$over} continue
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
    dict set resized $name "buffer for [$inst getName]/$pin_name at [format %.5f $cap] pF"
  }
}
close $cap_file
if {$buffered > 0} {
  estimate_parasitics -placement
  read_corner_spefs $build/5_5_eco_start.spef
}
puts "eco3: $buffered SRAM outputs buffered ([llength [split [string trim [exec cat $out/eco3_macro_caps.txt]] \n]] read)"

set file [open $out/eco3_resized.txt w]
dict for {name change} $resized { puts $file "$name $change" }
close $file

detailed_placement
check_placement -verbose
estimate_parasitics -placement
read_corner_spefs $build/5_5_eco_start.spef
timing_summary $out/eco3_sized_timing.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 > $out/eco3_sized_setup.txt
puts [exec cat $out/eco3_sized_timing.txt]

# only the changed nets lose their wires
set changed [eco_route_changed_nets $start_snapshot]
eco_route_destroy_wires $changed
puts "eco3: [dict size $resized] changes, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco3_congestion.rpt
eco_route_finish eco3 $out $changed $build/eco3_wires_start.txt

write_db $build/5_5_eco.odb
