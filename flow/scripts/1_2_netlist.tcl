set input 1_1_yosys
source flow/scripts/load.tcl

# abc buffers
remove_buffers
write_verilog $build/1_synth_netlist.v
