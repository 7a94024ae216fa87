set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The database is linked again from the written netlist, whose instances and
# nets come in the order of their names. The database that synthesis wrote
# holds them in the order in which yosys splitnets made its wires, which
# follows memory addresses and changes from run to run, and stages from
# global routing on then differed between two runs of the same commit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $build/sram_lef/$name.lef
}
read_verilog $build/1_synth_netlist.v
link_design rxeq
write_db $build/1_synth.odb
