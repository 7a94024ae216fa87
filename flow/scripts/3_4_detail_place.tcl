set input 3_3_scan_stitch
source flow/scripts/load.tcl

# slew, capacitance and fanout: scan enable, resets and the scan wires
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# setup at the slow corner with ideal clocks
# Buffering is left out because it strung long rebuffer chains on side paths
# and ended worse than sizing alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_4_detail_place.odb
