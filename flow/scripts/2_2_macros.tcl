set input 2_1_floorplan
source flow/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every SRAM has its pins on the bottom edge of its own outline. R0 turns
# them south and MX north, so the orientation alone decides which way they face.
set version_store [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set capture [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set history [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $version_store] != 1 || [llength $capture] != 1 || [llength $history] != 8} {
  error "expected one version store, one capture SRAM and eight history SRAMs"
}

# north edge, pins facing the core: version store west, capture east
lassign [macro_size $version_store] width height
set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
place_macro -macro_name $version_store -location [list $core_x0 $y] -orientation R0 -exact
lassign [macro_size $capture] width height
set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $width) / $site_width) * $site_width}]
set y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}]
place_macro -macro_name $capture -location [list $x $y] -orientation R0 -exact

# south edge: outer row flush with the core edge and mirrored, inner row
# upright, so that both rows face one channel of at least 100 um
lassign [macro_size [lindex $history 0]] width height
set channel_min 100.0
set inner_y [expr {$core_y0 + ceil(($height + $channel_min) / $row_height) * $row_height}]
set columns [list $core_x0 [expr {$core_x0 + $width}] \
  [expr {$core_x1 - 2 * $width}] [expr {$core_x1 - $width}]]
foreach name $history index {0 1 2 3 4 5 6 7} {
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $inner_y] -orientation R0 -exact
  }
}

# halos on the sides without pins, held by placement blockages
# The halo on the pin edge (the master's bottom) is one row: the rows, and
# with them the Metal1 rails, stop one row short of it. A row that abutted the
# pin edge put its rail against the macro's own Metal1 and its cells' wells
# within the kit's well and implant spacing of the macro's devices (runs
# final-1 and final-2: LVS at six macros, NW and pSD rules along the edges).
set halo 20.0
set pin_edge_halo $row_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setHalo [expr {int($halo * $dbu)}] [expr {int($pin_edge_halo * $dbu)}] [expr {int($halo * $dbu)}] [expr {int($halo * $dbu)}] 0
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set margin [expr {int($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {$x0 - $margin}] $y0 $x0 $y1
  odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $margin}] $y1
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  } else {
    odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y0
  }
}

# channel mouths
# Soft blockages keep global placement out of the last 30 um of the history
# channel on each side of the central gap, where its wires turn into the gap.
set mouth 30.0
set channel_y0 [expr {$core_y0 + $height}]
set channel_y1 $inner_y
foreach edge [list [expr {$core_x0 + 2 * $width}] [expr {$core_x1 - 2 * $width}]] side {west east} {
  if {$side eq "west"} {
    set x0 [expr {$edge - $mouth}]
    set x1 [expr {$edge + $halo}]
  } else {
    set x0 [expr {$edge - $halo}]
    set x1 [expr {$edge + $mouth}]
  }
  set blockage [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($channel_y0 * $dbu)}] \
    [expr {int($x1 * $dbu)}] [expr {int($channel_y1 * $dbu)}]]
  $blockage setSoft
}

# rows end at the macros
cut_rows

set report [open $build/reports/macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-34s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $report [format "history channel %.2f um, central gap %.2f um, north gap %.2f um" \
  [expr {$channel_y1 - $channel_y0}] [expr {$core_x1 - $core_x0 - 4 * $width}] \
  [expr {$core_x1 - $core_x0 - [lindex [macro_size $version_store] 0] - [lindex [macro_size $capture] 0]}]]
close $report
puts [exec cat $build/reports/macros.txt]

write_db $build/2_2_macros.odb
