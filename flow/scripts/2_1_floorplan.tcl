set input 1_synth
source flow/scripts/load.tcl

# abc buffers
remove_buffers
set synthesis_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr synthesis_cells }
}

# tie cells
# The logic gets a tie cell for each load. Each macro then gets one tie cell of
# each kind for all its tied pins, so that the macros' BIST and mask pins do
# not fill the history channel with tie cells.
foreach cell {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells [lindex [split $cell /] 0]] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$cell
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach kind {lo hi} {
    set tie_master [[ord::get_db] findMaster sg13g2_tie$kind]
    set tie_net ""
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach load [$net getITerms] {
        if {[[$load getInst] getMaster] eq $tie_master} { set driver [$load getInst] }
      }
      if {$driver eq ""} continue
      if {$tie_net eq ""} {
        set tie_net [odb::dbNet_create $block "[$macro getName]_tie_$kind"]
        set tie [odb::dbInst_create $block $tie_master "[$macro getName]_tie_$kind"]
        [$tie getFirstOutput] connect $tie_net
      }
      $iterm disconnect
      $iterm connect $tie_net
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
}

# area of the scan netlist
set logic_cells 0
set macro_area 0.0
set logic_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr logic_cells

  # a flop counts at the area of its scan twin
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
    incr flop_count
  }
  set logic_area [expr {$logic_area + $area}]
}

# spare group: three scan flops, six gates and two tie cells
set spare_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_a21o_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_tielo sg13g2_tiehi}
set group_area 0.0
foreach name $spare_masters {
  set master [[ord::get_db] findMaster $name]
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# 56% starting utilization of the core, spares included at one group per
# 120 um square outside the macros, in a 1.6:1 die on whole sites and rows
set utilization 0.56
set aspect 1.6
set spare_pitch 120.0
set site_width 0.48
set row_height 3.78
set spare_groups 0
for {set pass 0} {$pass < 5} {incr pass} {
  set spare_area [expr {$spare_groups * $group_area}]
  set core_area [expr {($logic_area + $spare_area + $macro_area) / $utilization}]
  set spare_groups [expr {int(ceil(($core_area - $macro_area) / ($spare_pitch * $spare_pitch)))}]
}

# the inset holds the ring and stays on the track grid
set inset_x 24.96
set inset_y 26.46

# The die is 1.6:1, so the core is a little wider than that: its height
# solves (aspect * (height + 2 * inset_y) - 2 * inset_x) * height = core area.
set b [expr {2.0 * $aspect * $inset_y - 2.0 * $inset_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round(($aspect * ($core_height + 2 * $inset_y) - 2 * $inset_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $inset_x}]
set die_height [expr {$core_height + 2 * $inset_y}]

set report [open $build/reports/floorplan.txt w]
puts $report [format "synthesis cells     %d (without abc buffers)" $synthesis_cells]
puts $report [format "logic cells         %d (with tie cells)" $logic_cells]
puts $report [format "flops               %d" $flop_count]
puts $report [format "logic area, scan    %.0f um2" $logic_area]
puts $report [format "spare area          %.0f um2 (%d groups of %.1f um2)" $spare_area $spare_groups $group_area]
puts $report [format "macro area          %.0f um2" $macro_area]
puts $report [format "core                %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                 %.2f x %.2f um, ratio %.4f, %.0f um2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts $report [format "utilization         %.2f%%" [expr {100.0 * ($logic_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$inset_x + $core_width}] [expr {$inset_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# signals on Metal2 to Metal5, Metal1 for pin access only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]

write_db $build/2_1_floorplan.odb
