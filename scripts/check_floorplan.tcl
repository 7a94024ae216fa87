if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  error "FLOORPLAN_DB must name a placed database"
}
set db_path $::env(FLOORPLAN_DB)
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc near {a b tolerance} { return [expr {abs($a - $b) <= $tolerance}] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width 0.48
set row_height 3.78

# outline: a 1.6:1 die, the core on whole sites and rows, inset about 25 um
# The die's ratio can miss 1.6 only by the rounding of its width to a site.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result [near $ratio 1.6 [expr {$site_width / $die_height}]] outline [format "die %.2f x %.2f um, ratio %.4f" \
  $die_width $die_height $ratio]
set rows [expr {($core_y1 - $core_y0) / $row_height}]
set sites [expr {($core_x1 - $core_x0) / $site_width}]
result [expr {[near $rows [expr {round($rows)}] 1e-6] && [near $sites [expr {round($sites)}] 1e-6]}] core_grid \
  [format "core %.2f x %.2f um, %.0f rows of %.0f sites" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $sites]
set insets [list $core_x0 $core_y0 [expr {[um [$die xMax]] - $core_x1}] [expr {[um [$die yMax]] - $core_y1}]]
result [expr {[tcl::mathfunc::min {*}$insets] >= 24.0 && [tcl::mathfunc::max {*}$insets] <= 27.0}] inset \
  [format "west %.2f, south %.2f, east %.2f, north %.2f um" {*}$insets]

# starting utilization: the scan netlist before placement, which is the grid
# database beside this one (or FLOORPLAN_START_DB for a respin, whose
# folder holds only its final database), and the spare groups as placed
set start_path [file join [file dirname $db_path] 2_5_pdn.odb]
if {[info exists ::env(FLOORPLAN_START_DB)]} { set start_path $::env(FLOORPLAN_START_DB) }
if {![file exists $start_path]} {
  error "no grid database beside $db_path"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_path
set used 0.0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
odb::dbDatabase_destroy $start_db
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result [near $utilization 56.0 1.0] utilization [format "%.2f%% at the start, 56%% within 1 point" $utilization]

# macros by role
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set version [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set capture [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set history [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
result [expr {[llength $version] == 1 && [llength $capture] == 1 && [llength $history] == 8}] macro_count \
  "[llength $version] version store, [llength $capture] capture, [llength $history] history"
if {[llength $version] != 1 || [llength $capture] != 1 || [llength $history] != 8} {
  error "the macro set differs from the floorplan, nothing more can be checked"
}

# north edge
lassign [box_of $version] x0 y0 x1 y1
result [expr {[$version getOrient] eq "R0" && [near $x0 $core_x0 0.001] && $core_y1 - $y1 >= 0 && $core_y1 - $y1 < $row_height}] \
  version_store [format "%s at %.2f %.2f, north-west" [$version getOrient] $x0 $y0]
set version_x1 $x1
set north_y0 $y0
lassign [box_of $capture] x0 y0 x1 y1
result [expr {[$capture getOrient] eq "R0" && $core_x1 - $x1 >= 0 && $core_x1 - $x1 < $site_width && $core_y1 - $y1 >= 0 && $core_y1 - $y1 < $row_height}] \
  capture [format "%s at %.2f %.2f, north-east" [$capture getOrient] $x0 $y0]
set capture_x0 $x0
set north_y0 [expr {min($north_y0, $y0)}]

# south edge: outer row mirrored on the core edge, inner row upright, pairs
# flush with the west and east edges
set outer {}
set inner {}
foreach inst $history {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[near $y0 $core_y0 0.001] && [$inst getOrient] eq "MX"} {
    lappend outer [box_of $inst]
  } elseif {[$inst getOrient] eq "R0"} {
    lappend inner [box_of $inst]
  }
}
result [expr {[llength $outer] == 4 && [llength $inner] == 4}] history_rows \
  "[llength $outer] mirrored on the south edge, [llength $inner] upright above them"
set outer [lsort -real -index 0 $outer]
set inner [lsort -real -index 0 $inner]
set outer_top [tcl::mathfunc::max {*}[lmap box $outer {lindex $box 3}]]
set inner_bottom [tcl::mathfunc::min {*}[lmap box $inner {lindex $box 1}]]
set inner_top [tcl::mathfunc::max {*}[lmap box $inner {lindex $box 3}]]
set channel [expr {$inner_bottom - $outer_top}]
result [expr {$channel >= 100.0 && $channel < 100.0 + $row_height}] channel [format "%.2f um between the rows" $channel]
set columns_match 1
foreach a $outer b $inner {
  if {![near [lindex $a 0] [lindex $b 0] 0.001]} { set columns_match 0 }
}
set flush [expr {[llength $outer] == 4 && [near [lindex $outer 0 0] $core_x0 0.001] && [near [lindex $outer 3 2] $core_x1 0.001] &&
  [near [lindex $outer 0 2] [lindex $outer 1 0] 0.001] && [near [lindex $outer 2 2] [lindex $outer 3 0] 0.001]}]
set gap [expr {[llength $outer] == 4 ? [lindex $outer 2 0] - [lindex $outer 1 2] : 0}]
result [expr {$columns_match && $flush}] history_columns "west and east pairs flush with the core edges, rows aligned"
result [expr {$gap >= 150.0}] central_gap [format "%.2f um" $gap]

# cell density in the history channel under each pair of columns, a figure
# only
if {[llength $outer] == 4} {
  set figures {}
  foreach {side x0 x1} [list west $core_x0 [lindex $outer 1 2] east [lindex $outer 2 0] $core_x1] {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      lassign [box_of $inst] a0 b0 a1 b1
      set x [expr {($a0 + $a1) / 2}]
      set y [expr {($b0 + $b1) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $outer_top && $y < $inner_bottom} {
        set area [expr {$area + ($a1 - $a0) * ($b1 - $b0)}]
      }
    }
    lappend figures [format "%s %.1f%%" $side [expr {100.0 * $area / (($x1 - $x0) * $channel)}]]
  }
  puts "FIGURE channel_density          [join $figures {, }] of the channel area in cells"
}

# pins of every macro on the edge that faces the core
foreach inst [concat $version $capture $history] {
  lassign [box_of $inst] x0 y0 x1 y1
  set pin_y0 1e9
  set pin_y1 -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y0 [expr {min($pin_y0, [um [$box yMin]])}]
    set pin_y1 [expr {max($pin_y1, [um [$box yMax]])}]
  }
  if {$y0 > $core_y0 + 1.0} {
    set facing [expr {$pin_y1 - $y0 < 1.0}]
    set side south
  } else {
    set facing [expr {$y1 - $pin_y0 < 1.0}]
    set side north
  }
  result $facing pins_facing "[$inst getName] faces $side"
}

# keep-outs: 20 um halos on the sides without pins, held by hard blockages,
# a halo of one row on the pin edge, and soft blockages at the channel mouths
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} { lappend soft $entry } else { lappend hard $entry }
}
proc covered {strip boxes} {
  lassign $strip x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} { return 1 }
  }
  return 0
}
foreach inst [concat $version $capture $history] {
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL" && [near [um [$halo xMin]] 20 0.001] && [near [um [$halo xMax]] 20 0.001] &&
    [near [um [$halo yMax]] 20 0.001] && [near [um [$halo yMin]] $row_height 0.001]}]
  lassign [box_of $inst] x0 y0 x1 y1
  set strips [list [list [expr {$x0 - 20}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 20}] $y1]]
  if {[$inst getOrient] eq "R0"} {
    lappend strips [list [expr {$x0 - 20}] $y1 [expr {$x1 + 20}] [expr {$y1 + 20}]]
  } else {
    lappend strips [list [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] $y0]
  }
  foreach strip $strips {
    if {![covered $strip $hard]} { set ok 0 }
  }
  result $ok halo "[$inst getName] 20 um on three sides, one row on the pin edge"
}

# Rows, and so the Metal1 rails and the cells' wells, stop at least one row
# short of each pin edge and of its corners, where they would meet the
# macro's own Metal1 and devices.
foreach inst [concat $version $capture $history] {
  lassign [box_of $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    set keep [list [expr {$x0 - 20}] [expr {$y0 - $row_height}] [expr {$x1 + 20}] $y0]
  } else {
    set keep [list [expr {$x0 - 20}] $y1 [expr {$x1 + 20}] [expr {$y1 + $row_height}]]
  }
  lassign $keep kx0 ky0 kx1 ky1
  set inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $kx1 - 0.001 && [um [$box xMax]] > $kx0 + 0.001 &&
        [um [$box yMin]] < $ky1 - 0.001 && [um [$box yMax]] > $ky0 + 0.001} {
      incr inside
    }
  }
  result [expr {$inside == 0}] pin_edge_rows "[$inst getName]: $inside rows within one row of the pin edge"
}
set mouths 0
foreach box $soft {
  lassign $box x0 y0 x1 y1
  set west_edge [lindex $outer 1 2]
  set east_edge [lindex $outer 2 0]
  if {$y0 >= $outer_top - 0.001 && $y1 <= $inner_bottom + 0.001 &&
      (($x0 < $west_edge && $x1 > $west_edge) || ($x0 < $east_edge && $x1 > $east_edge))} {
    incr mouths
  }
}
result [expr {$mouths == 2}] channel_mouths "$mouths soft blockages"

# port sides as the interface specification gives them
set interface [file join [file dirname [info script]] .. doc interface.rst]
set file [open $interface]
set text [read $file]
close $file
array set side_of {}
set fields {}
foreach line [split $text \n] {
  if {[regexp {^\s*\*\s+-\s*(.*)$} $line -> first]} {
    set fields [list $first]
  } elseif {[regexp {^\s+-\s*(.*)$} $line -> field] && [llength $fields]} {
    lappend fields $field
    if {[llength $fields] == 4} {
      foreach name [regexp -all -inline {``([a-z_0-9]+)``} [lindex $fields 0]] {
        if {![string match ``* $name]} { set side_of($name) [string trim [lindex $fields 3]] }
      }
    }
  }
}
if {[array size side_of] < 20} {
  error "could not read the port sides from $interface"
}
set span(west) [list [expr {$inner_top}] $north_y0]
set span(east) $span(west)
set span(north) [list $version_x1 $capture_x0]
set span(south) [list [lindex $outer 1 2] [lindex $outer 2 0]]
set wrong {}
set counts(west) 0
set counts(east) 0
set counts(north) 0
set counts(south) 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  if {![info exists side_of($base)]} {
    lappend wrong "$name has no side in the interface"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position $x
  } else {
    set side south
    set position $x
  }
  incr counts($side)
  lassign $span($side) low high
  if {$side ne $side_of($base) || $position < $low || $position > $high || $layer ni {Metal2 Metal3}} {
    lappend wrong [format "%s on %s at %.2f on %s" $name $side $position $layer]
  }
}
result [expr {[llength $wrong] == 0}] pin_sides [format "west %d, east %d, north %d, south %d%s" \
  $counts(west) $counts(east) $counts(north) $counts(south) [expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 5]" : ""}]]

# supply pins on TopMetal1 only, signals on Metal2 to Metal5
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$supply_layers eq "TopMetal1"}] supply_pins "layers: $supply_layers"
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
result [expr {$top eq "Metal5" && $bottom in {Metal1 Metal2}}] routing_layers "signals $bottom to $top"

# signal and clock wiring of a routed layout, Metal1 to Metal5 only
if {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)} {
  set allowed {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
  set wired 0
  set outside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      } else {
        lappend layers [[$decoder getLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {[lsearch $allowed $layer] < 0} {
        lappend outside [$net getName]
        break
      }
    }
  }
  result [expr {$wired > 0 && [llength $outside] == 0}] wire_layers \
    [format "%d wired nets, %d with wiring above Metal5%s" $wired [llength $outside] \
      [expr {[llength $outside] ? ": [lrange $outside 0 5]" : ""}]]
}

# scan: every flop a scan flop, nine chains, one clock each
proc clock_source {net} {
  global source_of
  set name [$net getName]
  if {[info exists source_of($name)]} { return $source_of($name) }
  set found ""
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set found [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set source_of([$start getName]) $found
  return $found
}
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    lappend scan_flops [$inst getName]
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    incr plain
  }
}
result [expr {$plain == 0}] scan_flops "[llength $scan_flops] scan flops, $plain others"

# the scan inputs and ports that a net reaches, through repair buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

array set visited {}
set chains 0
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain < 8 ? "clk" : "reg_clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set clocks {}
  set last ""
  set ok [expr {$net ne "NULL" && $scan_out ne "NULL"}]
  while {$ok} {
    set loads [scan_loads $net]
    if {[lsearch $loads $scan_out] >= 0} break
    set next [lmap load $loads {expr {[string match *dbITerm* $load] ? [$load getInst] : [continue]}}]
    if {[llength $next] != 1 || [info exists visited([[lindex $next 0] getName])]} {
      set ok 0
      break
    }
    set last [lindex $next 0]
    set visited([$last getName]) $chain
    lappend clocks [clock_source [[$last findITerm CLK] getNet]]
    set net [[$last findITerm Q] getNet]
    incr length
    if {$net eq "NULL"} { set ok 0 }
  }
  set clocks [lsort -unique $clocks]

  # no chain may end on a synchronizer stage: data from the other clock, or
  # a reset straight from its port through buffers at most
  set first_stage 0
  if {$ok && $last ne ""} {
    set net [[$last findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set first_stage 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    foreach iterm [[[$last findITerm D] getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match sg13g2_sdf* [[$driver getMaster] getName]] &&
          [clock_source [[$driver findITerm CLK] getNet]] ne $expected} {
        set first_stage 1
      }
    }
  }
  set good [expr {$ok && $length > 0 && $clocks eq $expected && !$first_stage}]
  if {$good} { incr chains }
  result $good chain_$chain [format "%d flops on %s%s" $length [join $clocks ,] \
    [expr {$first_stage ? ", ends on a synchronizer's first stage" : ""}]]
}
set missing [expr {[llength $scan_flops] - [array size visited]}]
result [expr {$chains == 9 && $missing == 0}] scan_chains "$chains of 9 chains whole, $missing scan flops outside them"

# spares: area and the largest distance from any site to a group
set cell_area 0.0
set spare_area 0.0
array set group_x {}
array set group_y {}
array set group_n {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    set box [$inst getBBox]
    if {![info exists group_n($group)]} {
      set group_x($group) 0.0
      set group_y($group) 0.0
      set group_n($group) 0
    }
    set group_x($group) [expr {$group_x($group) + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set group_y($group) [expr {$group_y($group) + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr group_n($group)
  }
}
set centres {}
foreach group [array names group_n] {
  lappend centres [list [expr {$group_x($group) / $group_n($group)}] [expr {$group_y($group) / $group_n($group)}]]
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
result [expr {$share >= 3.0}] spare_area [format "%d groups, %.0f um2, %.2f%% of %.0f um2" \
  [llength $centres] $spare_area $share $cell_area]
# centres in 100 um buckets, and a site whose nearest group lies beyond the
# neighbouring buckets is more than 100 um away and is measured against all
set bucket 100.0
array set near_centres {}
foreach centre $centres {
  lappend near_centres([expr {int([lindex $centre 0] / $bucket)}],[expr {int([lindex $centre 1] / $bucket)}]) $centre
}
set farthest 0.0
set farthest_site none
set step 10.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set j [expr {int($y / $bucket)}]
  for {set x [expr {[um [$box xMin]] + $step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $step}]} {
    set i [expr {int($x / $bucket)}]
    set candidates {}
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        if {[info exists near_centres([expr {$i + $di}],[expr {$j + $dj}])]} {
          lappend candidates {*}$near_centres([expr {$i + $di}],[expr {$j + $dj}])
        }
      }
    }
    set nearest 1e9
    foreach centre $candidates {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $bucket} {
      foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_site [format "%.1f %.1f" $x $y]
    }
  }
}
result [expr {[llength $centres] > 0 && $farthest <= 100.0}] spare_reach \
  [format "no site more than %.1f um from a group (at %s), sampled every %.0f um along the rows" \
    $farthest $farthest_site $step]

if {$failures} {
  error "$failures floorplan check(s) failed on $db_path"
}
puts "floorplan checks passed on $db_path"
