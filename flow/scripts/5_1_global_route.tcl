set ::clock_tree_built 1
set input 4_2_hold
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl

set out $build/reports

source flow/scripts/routing_layers.tcl

global_route -congestion_report_file $out/global_route_congestion.rpt -verbose

# port budgets from the routed tree
estimate_parasitics -global_routing
read_sdc flow/constraints/rxeq.sdc

# slew and capacitance on the routed wires
# Weak drivers on long routes lose up to 2 ns here against the placement
# estimate, so they are buffered before timing repair.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
source flow/scripts/macro_drivers.tcl
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_route $out/global_route_macro_drivers.txt
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route_congestion_design.rpt

# setup and hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_last_gasp
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_route_timing $out/global_route_macro_drivers_timing.txt
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route_congestion_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 3
check_placement -verbose
check_antennas -report_file $out/global_route_antennas.txt

# port budgets from the routed tree
estimate_parasitics -global_routing
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/global_route_timing.txt
report_checks -path_delay max -scenes slow -sort_by_slack -format full_clock_expanded -digits 3 > $out/global_route_worst_setup.txt
report_checks -path_delay min -scenes fast -sort_by_slack -format full_clock_expanded -digits 3 > $out/global_route_worst_hold.txt
report_clock_skew -setup -digits 3 > $out/global_route_skew.txt
report_clock_skew -hold -digits 3 >> $out/global_route_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/global_route_design_rules.txt
puts [exec cat $out/global_route_timing.txt $out/global_route_skew.txt]

write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb
