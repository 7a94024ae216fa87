set input 3_3_scan_stitch
source flow/scripts/load.tcl

# slew, capacitance and fanout: scan enable, resets and the scan wires
# The weakest buffer is kept out: strings of it on long nets set the worst
# paths once the nets are routed.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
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
