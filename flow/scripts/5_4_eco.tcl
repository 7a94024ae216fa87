set ::clock_tree_built 1
set input 5_3_eco
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl

set out $build/reports

source flow/scripts/routing_layers.tcl

# Second repair round on the wires of the first
#
# The first round repairs on the wires of the first detailed route, and then
# routes every net again, so a net whose global route changed can come out
# longer than the repair saw. In run final-3 that left one endpoint 0.046 ns
# short at the slow corner, slew over the limit at seven SRAM data pins and
# fanout and capacitance over the limit at three repair buffers. This round
# repairs the same way on the extracted wires of the first round's route.
source flow/scripts/extraction.tcl
source flow/scripts/corner_parasitics.tcl
write_spef $build/5_4_eco_start.spef
# The nets that the repair changes take placement estimates. The global
# routes saved with the first round do not include the antenna diodes that
# it added after routing, and a repair on them stops with RSZ-0074.
estimate_parasitics -placement
read_corner_spefs $build/5_4_eco_start.spef
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/eco2_start_timing.txt
puts [exec cat $out/eco2_start_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/eco2_start_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/eco2_start_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/eco2_start_design_rules.txt
puts [exec cat $out/eco2_start_design_rules.txt]

set block [ord::get_db_block]
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# slew, capacitance and fanout, then setup and hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists start_cell($name)] || $start_cell($name) ne $now} {
    incr changed_cells
  }
}

# every net is routed again from its guides, as in the first round
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco2: $changed_cells cells added, resized or moved, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $out/eco2_congestion.rpt

detailed_route -output_drc $out/eco2_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
set round 0
while {[check_antennas -report_file $out/eco2_antennas.txt] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $out/eco2_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}

write_db $build/5_4_eco.odb
