set input 3_1_global_place
source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macro outlines by role
proc boxes_of {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return [lsort -real -index 0 $boxes]
}
set history [boxes_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set version [lindex [boxes_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set capture [lindex [boxes_of RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
set outer_top [tcl::mathfunc::min {*}[lmap box $history {lindex $box 3}]]
set inner_bottom [tcl::mathfunc::max {*}[lmap box $history {lindex $box 1}]]
set inner_top [tcl::mathfunc::max {*}[lmap box $history {lindex $box 3}]]
set gap_x0 0
set gap_x1 0
foreach left [lrange $history 0 end-1] right [lrange $history 1 end] {
  if {[lindex $right 0] - [lindex $left 2] > $gap_x1 - $gap_x0} {
    set gap_x0 [lindex $left 2]
    set gap_x1 [lindex $right 0]
  }
}

# regions that hold rows, outside the 20 um halos
set halo 20.0
set north_y0 [expr {max([lindex $version 1], [lindex $capture 1])}]
set regions [list \
  central [list $core_x0 [expr {$inner_top + $halo}] $core_x1 $north_y0] \
  channel_west [list $core_x0 $outer_top $gap_x0 $inner_bottom] \
  channel_east [list $gap_x1 $outer_top $core_x1 $inner_bottom] \
  south_gap [list [expr {$gap_x0 + $halo}] $core_y0 [expr {$gap_x1 - $halo}] [expr {$inner_top + $halo}]] \
  north_gap [list [expr {[lindex $version 2] + $halo}] $north_y0 [expr {[lindex $capture 0] - $halo}] $core_y1]]

# group sites, at most 120 um apart, centred in equal cells of each region
set pitch 120.0
set sites {}
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend sites [list $name [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}]]
    }
  }
  puts [format "%-13s %4d groups, pitch %.1f x %.1f um" $name [expr {$columns * $rows}] $step_x $step_y]
}

# nets the spare flops join
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# each group: three scan flops on clk, six gates, and its own tie cells
set gates {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inverter sg13g2_inv_1 ao21 sg13g2_a21o_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1}
set number 0
set untouchable {}
foreach site $sites {
  lassign $site region x y
  set prefix [format "spare_%03d" $number]
  set cells {}

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_tie_low]
  [$tie findITerm L_LO] connect $low
  lappend cells $tie
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${prefix}_tie_high]
  [$tie findITerm L_HI] connect $high
  lappend cells $tie

  foreach {kind master_name} $gates {
    set master [[ord::get_db] findMaster $master_name]
    set gate [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      [$gate findITerm [$mterm getName]] connect $low
    }
    lappend cells $gate
    lappend untouchable $gate
  }

  # The flops stay free of dont_touch, which would stop the clock tree
  # builder. Their scan inputs are joined by the chain stitching.
  foreach index {0 1 2} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] ${prefix}_flop_$index]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm Q] connect [odb::dbNet_create $block ${prefix}_flop_${index}_q]
    lappend cells $flop
  }
  lappend untouchable {*}[lrange $cells 0 1]

  # a short row of cells centred on the site, legalized later
  set width 0.0
  foreach cell $cells {
    set width [expr {$width + [um [[$cell getMaster] getWidth]]}]
  }
  set cursor [expr {$x - $width / 2}]
  foreach cell $cells {
    $cell setLocation [expr {int($cursor * $dbu)}] [expr {int($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set cursor [expr {$cursor + [um [[$cell getMaster] getWidth]]}]
  }
  incr number
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach cell $untouchable {
  $cell setDoNotTouch 1
}

set report [open $build/reports/spares.txt w]
puts $report "groups $number"
foreach site $sites {
  puts $report [format "%-13s %9.2f %9.2f" {*}$site]
}
close $report
puts "spare groups: $number"

write_db $build/3_2_spares.odb
