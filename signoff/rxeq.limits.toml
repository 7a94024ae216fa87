# Coleraine-RXEQ, level rxeq: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size: the frozen RTL's 92,000 logic cells at synthesis, at the
# least MAC_UNITS setting; the first estimate of 32,000 placed cells was
# corrected at RTL freeze, and the size check allows half as much again
cells = 92000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# setup at slow with maximum RC, hold also at fast with minimum RC
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# functional mode: core clock 137.5 MHz, register port clock 50 MHz
# setup uncertainty 3% of the period, hold uncertainty 50 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_we"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

# scan shift: the tester's budget is a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every port, every mode: a mid-size driver and the load of a neighbouring block
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: the workload run prints FIGURE mac_units and FIGURE symbol_cycles
# (average clk cycles per decision in steady state)
[[goal]]
figure = "bench_mac_units"
min = 3
max = 5

# cycles per symbol may not exceed ceil(20 / MAC units), that is 7, 5 and 4
# for 3, 4 and 5 units; the quadratic equals ceil(20 / n) at those three points
[[goal]]
figure = "symbol_cycles_over_plan"
value = "bench_symbol_cycles - (0.5 * bench_mac_units ** 2 - 5.5 * bench_mac_units + 19)"
max = 0.005

[[goal]]
figure = "symbol_rate_mbaud"
value = "137.5 / bench_symbol_cycles"
min = 19.6

# first re-sent tap word within 8 cycles of a profile-changing header; the
# workload run prints FIGURE resend_cycles, the worst count it saw from the
# header's acceptance to the cycle that offers the set's first tap word
[[goal]]
figure = "bench_resend_cycles"
max = 8

# outline fixed at RTL freeze: 56% starting utilization of the frozen RTL
# gives a core of 3.730 mm2 and, with the ring inset, a die of about
# 3.94 mm2 at 1.6:1; a narrower inset may shrink the die, the core stays
[[goal]]
figure = "die_area_um2"
min = 3860000
max = 3945000
