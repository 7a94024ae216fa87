set input 3_3_scan_stitch
source flow/scripts/load.tcl

# slew, capacitance and fanout: scan enable, resets and the scan wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
source flow/scripts/macro_drivers.tcl
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front $build/reports/place_macro_drivers.txt
detailed_placement

# setup at the slow corner with ideal clocks
# Buffering is left out because it strung long rebuffer chains on side paths
# and ended worse than sizing alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_last_gasp
keep_macro_drivers_in_front [[ord::get_db] findMaster sg13g2_buf_4] macro_front_timing $build/reports/place_macro_drivers_timing.txt
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_4_detail_place.odb
