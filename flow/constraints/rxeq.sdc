# sign-off sets SIGNOFF_MODE to func or shift, the flow leaves it unset
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk
set clk_period 7.272
set clk_setup_uncertainty 0.219
if {$mode eq "shift"} {
  set clk_period 40.0
  set clk_setup_uncertainty 1.2
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# reg_clk, asynchronous to clk
set reg_clk_period 20.0
set reg_clk_setup_uncertainty 0.6
if {$mode eq "shift"} {
  set reg_clk_period 40.0
  set reg_clk_setup_uncertainty 1.2
}
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup $reg_clk_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode bypasses the reset synchronizers and scan_en selects the scan
# inputs and opens the clock gates. Both stay free in the flow, so that shift
# paths are timed and get hold repair alongside the functional ones.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]

# shift mode gives the tester a quarter of the shift period on every port
set budget_clk(samples) 2.6
set budget_clk(decisions) 2.9
set budget_clk(header) 3.3
set budget_clk(taps) 4.0
set budget_reg_clk 10.0
set budget_test_clk [expr {0.25 * $clk_period}]
set budget_test_reg_clk [expr {0.25 * $reg_clk_period}]
if {$mode eq "shift"} {
  foreach interface [array names budget_clk] {
    set budget_clk($interface) $budget_test_clk
  }
  set budget_reg_clk $budget_test_reg_clk
}

# samples, west
set inputs [get_ports {smp_valid smp_sof smp_i[*] smp_q[*]}]
set_input_delay {*}$at_clk -max $budget_clk(samples) $inputs
set_input_delay {*}$at_clk -min 0.0 $inputs
set_output_delay {*}$at_clk -max $budget_clk(samples) [get_ports smp_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports smp_ready]

# decisions, east
set outputs [get_ports {dec_valid dec_sof dec_sym_i[*] dec_sym_q[*] dec_soft_i[*] dec_soft_q[*]}]
set_input_delay {*}$at_clk -max $budget_clk(decisions) [get_ports dec_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports dec_ready]
set_output_delay {*}$at_clk -max $budget_clk(decisions) $outputs
set_output_delay {*}$at_clk -min 0.0 $outputs

# frame header, north
set inputs [get_ports {hdr_valid hdr_mod[*] hdr_ver[*]}]
set_input_delay {*}$at_clk -max $budget_clk(header) $inputs
set_input_delay {*}$at_clk -min 0.0 $inputs
set_output_delay {*}$at_clk -max $budget_clk(header) [get_ports hdr_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports hdr_ready]

# tap messages, north
set outputs [get_ports {tap_valid tap_last tap_data[*]}]
set_input_delay {*}$at_clk -max $budget_clk(taps) [get_ports tap_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports tap_ready]
set_output_delay {*}$at_clk -max $budget_clk(taps) $outputs
set_output_delay {*}$at_clk -min 0.0 $outputs

# register port, south
set inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg_clk -max $budget_reg_clk $inputs
set_input_delay {*}$at_reg_clk -min 0.0 $inputs
set_output_delay {*}$at_reg_clk -max $budget_reg_clk $outputs
set_output_delay {*}$at_reg_clk -min 0.0 $outputs

# test, south: chains 0 to 7 shift on clk and chain 8 on reg_clk
# The scan ports carry no data in the functional mode, where scan_en is held
# low, so there they are only bounded, like the resets below.
if {$mode eq "func"} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  set inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_input_delay {*}$at_clk -max $budget_test_clk $inputs
  set_input_delay {*}$at_clk -min 0.0 $inputs
  set_output_delay {*}$at_clk -max $budget_test_clk $outputs
  set_output_delay {*}$at_clk -min 0.0 $outputs
  set_input_delay {*}$at_reg_clk -max $budget_test_reg_clk [get_ports {scan_in[8]}]
  set_input_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_in[8]}]
  set_output_delay {*}$at_reg_clk -max $budget_test_reg_clk [get_ports {scan_out[8]}]
  set_output_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_out[8]}]
}

# crossings and asynchronous inputs
# The bounds are set in core clock periods of the functional mode and hold in
# every mode. Each is shorter than the least latency of the synchronizer that
# qualifies the crossing data.
set crossing_bound 7.272

# In the flow test_mode and scan_en are free and reach flops of both clocks.
# They are bounded by the three quarters of a shift period that the tester
# leaves them, and sign-off holds them by case analysis instead.
if {$mode eq "flow"} {
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# The resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they are bounded instead of timed to a clock edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port into clk
# The reg_clk rank holds request, write flag, address and data while reg_req
# is high, and passes the request and reg_ack to clk through u_request_sync.
# The held fields are used in clk only after the synchronized request, at
# least two clk edges after they change, so they are bounded at one and a
# half core clock periods.
set held_fields [get_pins {u_regs.held_write_reg/CLK u_regs.held_address_reg*/CLK u_regs.held_data_reg*/CLK}]
set_max_delay [expr {1.5 * $crossing_bound}] -ignore_clock_latency -from $held_fields -to [get_clocks clk]
set_false_path -hold -from $held_fields -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_regs.u_request_sync.stage1_reg*/D]
set_false_path -hold -to [get_pins u_regs.u_request_sync.stage1_reg*/D]

# register port into reg_clk
# The completion flag is synchronized by u_completion_sync. The read data is
# loaded in the cycle that raises the completion and is captured by reg_clk
# only after the synchronized completion, so it is stable for two reg_clk edges.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_pins u_regs.u_completion_sync.stage1_reg*/D]
set_false_path -hold -to [get_pins u_regs.u_completion_sync.stage1_reg*/D]
set read_hold [get_pins u_regs.read_hold_reg*/CLK]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_hold -to [get_clocks reg_clk]
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
