set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(FLOW_THREADS)

read_db $build/$input.odb
set block [ord::get_db_block]

# slow and fast corners, the SRAM views found by the masters in use
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  read_liberty -corner slow $sram_dir/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${name}_fast_1p32V_m55C.lib
}

tee -variable sdc_messages {read_sdc flow/constraints/rxeq.sdc}
source $platform/setRC.tcl

# cells the platform keeps from the resizer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The weakest buffer is kept out of every stage, the timing-driven placer's
# buffering too: strings of it on long nets set the worst paths once the nets
# are routed (run final-4: 10,700 of them from global placement, up to 1.8 ns
# of slew on the history's operand select).
set_dont_use sg13g2_buf_1
