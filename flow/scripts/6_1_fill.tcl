set ::clock_tree_built 1
set input 5_5_eco
source flow/scripts/load.tcl

# fill without decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/6_1_fill.odb
