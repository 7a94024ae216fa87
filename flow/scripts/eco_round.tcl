set ::clock_tree_built 1
source flow/scripts/load.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/eco_route.tcl

set out $build/reports

source flow/scripts/routing_layers.tcl

# A repair round on the wires of the last
#
# The round repairs on the extracted wires of the last route and routes only
# the nets whose pins it changes, so that the wires the repair
# saw are the ones that stay. Extraction rewrites every wire into an ordered
# form that the router cannot read back (DRT-1010 at SRAM and port pins), so
# the routed wires are saved before it and put back after it.
eco_route_write_wires $build/${tag}_wires_start.txt
eco_route_save_wires $build/${tag}_wires_start.ops
source flow/scripts/extraction.tcl
source flow/scripts/corner_parasitics.tcl
write_spef $build/${output}_start.spef
puts "$tag: [eco_route_restore_wires $build/${tag}_wires_start.ops] wires restored after extraction"

# The nets that the repair changes take placement estimates. The saved
# global routes do not include the antenna diodes added after routing, and a
# repair on them stops with RSZ-0074.
estimate_parasitics -placement
read_corner_spefs $build/${output}_start.spef
read_sdc flow/constraints/rxeq.sdc

timing_summary $out/${tag}_start_timing.txt
puts [exec cat $out/${tag}_start_timing.txt]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/${tag}_start_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > $out/${tag}_start_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $out/${tag}_start_design_rules.txt
puts [exec cat $out/${tag}_start_design_rules.txt]

set block [ord::get_db_block]
set start_snapshot [eco_route_cell_snapshot]

global_route -start_incremental

# slew, capacitance and fanout, then setup and hold
# Rebuffering builds its trees from the incremental global routes, and in run
# final-9 it stopped with RSZ-0074 on a net whose route reached one of its
# five pins, with fresh guides too. This round repairs setup without it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08 -skip_last_gasp -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.03
source flow/scripts/macro_drivers.tcl
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_$tag $out/${tag}_macro_drivers.txt
detailed_placement
check_placement -verbose

# only the changed nets lose their wires
set changed [eco_route_changed_nets $start_snapshot]
eco_route_destroy_wires $changed
puts "$tag: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $out/${tag}_congestion.rpt
eco_route_finish $tag $out $changed $build/${tag}_wires_start.txt

write_db $build/$output.odb
