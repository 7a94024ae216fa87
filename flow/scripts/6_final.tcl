set ::clock_tree_built 1
set input 6_1_fill
source flow/scripts/load.tcl

set out $build/reports

# new cells on the supplies
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $build/6_final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc flow/constraints/rxeq.sdc

set report [open $out/final_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report
report_clock_skew -setup -digits 3 > $out/final_skew.txt
report_clock_skew -hold -digits 3 >> $out/final_skew.txt
check_antennas -report_file $out/final_antennas.txt
puts [exec cat $out/final_timing.txt $out/final_skew.txt]
