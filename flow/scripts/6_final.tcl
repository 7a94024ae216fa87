set ::clock_tree_built 1
set input 6_1_fill
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl

set out $build/reports

# new cells on the supplies
global_connect

# The tie nets of the macros carry their tie cell's name, which a netlist
# written from the database cannot hold for a net and an instance at once.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# timing on extracted wires
source flow/scripts/extraction.tcl
source flow/scripts/corner_parasitics.tcl
write_spef $build/6_final.spef
read_corner_spefs $build/6_final.spef
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/final_timing.txt
report_clock_skew -setup -digits 3 > $out/final_skew.txt
report_clock_skew -hold -digits 3 >> $out/final_skew.txt
check_antennas -report_file $out/final_antennas.txt
puts [exec cat $out/final_timing.txt $out/final_skew.txt]
