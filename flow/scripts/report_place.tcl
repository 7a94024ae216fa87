set input 3_4_detail_place
source flow/scripts/load.tcl

set out $build/reports
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# slow corner, ideal clocks, 5% derate
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/place_worst_path.txt
report_wns -max -digits 3 > $out/place_timing.txt
report_tns -max -digits 3 >> $out/place_timing.txt
report_worst_slack -max -digits 3 >> $out/place_timing.txt
report_worst_slack -min -digits 3 >> $out/place_timing.txt
check_setup -unconstrained_endpoints -verbose >> $out/place_timing.txt

set report [open $out/place_paths.txt w]
puts $report [format "%8s  %-50s %s" slack startpoint endpoint]
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [format "%8.3f  %-50s %s" {*}$path]
}
close $report

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set report [open $out/place_utilization.txt w]
puts $report [format "standard cells      %d" $cells]
puts $report [format "cell area           %.0f um2" $cell_area]
puts $report [format "macro area          %.0f um2" $macro_area]
puts $report [format "core area           %.0f um2" $core_area]
puts $report [format "utilization         %.2f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cell density        %.2f%% (cells over the core outside macros)" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $report

foreach file {place_timing.txt place_paths.txt place_utilization.txt} {
  puts [exec cat $out/$file]
}

# every cell and macro on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# layout picture
save_image -resolution 2.0 $out/place.png
