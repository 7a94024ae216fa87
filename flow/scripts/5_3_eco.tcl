set ::clock_tree_built 1
set input 5_2_detail_route
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/eco_route.tcl

set out $build/reports

source flow/scripts/routing_layers.tcl

# extracted wires, with global-route estimates for the nets that repair changes.
# Extraction rewrites every wire into a form that the router cannot read back
# (DRT-1010 at SRAM and port pins), so the routed wires are saved before it
# and put back after it.
eco_route_write_wires $build/eco_wires_start.txt
eco_route_save_wires $build/eco_wires_start.ops
source flow/scripts/extraction.tcl
source flow/scripts/corner_parasitics.tcl
write_spef $build/5_3_eco_start.spef
puts "eco: [eco_route_restore_wires $build/eco_wires_start.ops] wires restored after extraction"
estimate_parasitics -global_routing
read_corner_spefs $build/5_3_eco_start.spef
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/eco_start_timing.txt
puts [exec cat $out/eco_start_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/eco_start_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/eco_start_hold.txt

# cells and connections before repair
set block [ord::get_db_block]
set start_snapshot [eco_route_cell_snapshot]
set start_cells [dict get $start_snapshot inst]

# repair on the routed design
remove_fillers
global_route -start_incremental

# One tie cell of each kind per macro left its constant nets too slow for the
# macros' transition limits, and the resizer leaves constant nets alone. Each
# tie net is split into groups of eight neighbouring pins, with a tie cell of
# its own at the middle of each group.
set tie_split 0
foreach inst [$block getInsts] {
  if {![regexp {_tie_(lo|hi)$} [$inst getName]]} continue
  set tie_net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 8; set group 1} {$first < [llength $loads]} {incr first 8; incr group} {
    set members [lrange $loads $first [expr {$first + 7}]]
    set name "[$inst getName]_$group"
    set net [odb::dbNet_create $block "${name}_net"]
    set tie [odb::dbInst_create $block [$inst getMaster] $name]
    [$tie getFirstOutput] connect $net
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $member_x
      incr y $member_y
    }
    $tie setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr tie_split
  }
}
global_connect
puts "eco: $tie_split tie cells added"

# Cells in the row that abuts a macro's pin edge break the kit's well and
# implant spacing to the macro's own devices, so that row is kept free. The
# floorplan stops the rows there; on a database placed before it did, the
# strip moves the cells out.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # the strip reaches past the corners by the side halo of the floorplan
  set side [expr {int(20.0 * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "MX"} {
    set strip [list [expr {[$box xMin] - $side}] [$box yMax] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $row_height}]]
  } else {
    set strip [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $row_height}] [expr {[$box xMax] + $side}] [$box yMin]]
  }
  odb::dbBlockage_create $block {*}$strip
}

# ports meet a buffer of their own, which timing repair must keep
# Port buffering refuses the mix of extracted and estimated wires, so the new
# and changed nets take placement estimates and the rest their extracted ones.
estimate_parasitics -placement
buffer_ports -inputs -outputs
# registers that the clock tree builder left on upper tree levels (none
# once the tree stage gives them buffers)
source flow/scripts/clock_sinks.tcl
buffer_trunk_registers {clk reg_clk} clock_sink_eco $out/eco_clock_sinks.txt
read_corner_spefs $build/5_3_eco_start.spef

# slew and capacitance, then setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
source flow/scripts/macro_drivers.tcl
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_eco $out/eco_macro_drivers.txt
detailed_placement
check_placement -verbose

# cells added, resized or moved by the repair
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    incr changed_cells
  }
}

# Only the nets whose pins were added, removed, moved or resized lose their
# wires; every other net keeps the wires of detailed routing.
set changed [eco_route_changed_nets $start_snapshot]
eco_route_destroy_wires $changed
puts "eco: $changed_cells cells added, resized or moved, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
eco_route_finish eco $out $changed $build/eco_wires_start.txt

write_db $build/5_3_eco.odb
