set input 2_5_pdn
source flow/scripts/load.tcl

# The scan inputs are still open here, so the timing-driven placer sees only
# functional paths, which is what it should weigh.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
