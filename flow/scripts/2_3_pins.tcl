set input 2_2_macros
source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
proc boxes_of {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  return [lsort -real -index 0 $boxes]
}

# free spans of the edges, 10 um clear of the macros
set clear 10.0
set history [boxes_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set version [lindex [boxes_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set capture [lindex [boxes_of RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
set history_top [tcl::mathfunc::max {*}[lmap box $history {lindex $box 3}]]
set side_y0 [expr {$history_top + $clear}]
set side_y1 [expr {min([lindex $version 1], [lindex $capture 1]) - $clear}]
set north_x0 [expr {[lindex $version 2] + $clear}]
set north_x1 [expr {[lindex $capture 0] - $clear}]

# the central gap is the widest space between history columns
set south_x0 0
set south_x1 0
foreach left [lrange $history 0 end-1] right [lrange $history 1 end] {
  if {[lindex $right 0] - [lindex $left 2] > $south_x1 - $south_x0} {
    set south_x0 [lindex $left 2]
    set south_x1 [lindex $right 0]
  }
}
set south_x0 [expr {$south_x0 + $clear}]
set south_x1 [expr {$south_x1 - $clear}]

# west: samples
set_io_pin_constraint -region [format "left:%.2f-%.2f" $side_y0 $side_y1] -group -order \
  -pin_names [get_ports {smp_valid smp_ready smp_sof smp_i[*] smp_q[*]}]

# east: decisions
set_io_pin_constraint -region [format "right:%.2f-%.2f" $side_y0 $side_y1] -group -order \
  -pin_names [get_ports {dec_valid dec_ready dec_sof dec_sym_i[*] dec_sym_q[*] dec_soft_i[*] dec_soft_q[*]}]

# north: frame header and tap messages
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_x0 $north_x1] -group -order \
  -pin_names [get_ports {hdr_valid hdr_ready hdr_mod[*] hdr_ver[*] tap_valid tap_ready tap_last tap_data[*]}]

# south: register port, clocks and resets, test
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1] -group -order \
  -pin_names [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]
    clk rst_n reg_clk reg_rst_n test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

set report [open $build/reports/pins.txt w]
puts $report [format "west  %7.2f to %7.2f um" $side_y0 $side_y1]
puts $report [format "east  %7.2f to %7.2f um" $side_y0 $side_y1]
puts $report [format "north %7.2f to %7.2f um" $north_x0 $north_x1]
puts $report [format "south %7.2f to %7.2f um" $south_x0 $south_x1]
close $report
puts [exec cat $build/reports/pins.txt]

write_db $build/2_3_pins.odb
