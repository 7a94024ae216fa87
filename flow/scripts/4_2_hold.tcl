set ::clock_tree_built 1
set input 4_1_cts
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl

set out $build/reports

# port budgets from the tree with its wires
estimate_parasitics -placement
read_sdc flow/constraints/rxeq.sdc

# setup at both corners
# Buffering stays off for the reason given at placement.
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_last_gasp

# hold at both corners
repair_timing -hold -hold_margin 0.03

source flow/scripts/macro_drivers.tcl
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_hold $out/hold_macro_drivers.txt
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary $out/hold_timing.txt
report_checks -path_delay max -scenes slow -sort_by_slack -format full_clock_expanded -digits 3 > $out/hold_worst_setup.txt
report_checks -path_delay min -scenes fast -sort_by_slack -format full_clock_expanded -digits 3 > $out/hold_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/hold_design_rules.txt
puts [exec cat $out/hold_timing.txt]

write_db $build/4_2_hold.odb
