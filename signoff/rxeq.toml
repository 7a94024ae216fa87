include = "signoff/rxeq.limits.toml"
name = "rxeq-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# the flow's run-time abstracts, with each pin's internal metal in its gate area
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$flow/sram_lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$flow/sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$flow/sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

# functional mode; test_mode and scan_en are held low by the constraints
# the release's layout, so that a rebuild that differs fails
[[rebuilt]]
committed = "runs/fingerprints/rxeq-base.txt"
built = "$flow/6_final.fingerprint"

[[mode]]
name = "func"
sdc = ["flow/constraints/rxeq.sdc"]
vars = { SIGNOFF_MODE = "func" }

# scan shift; both clocks at 40 ns
[[mode]]
name = "shift"
sdc = ["flow/constraints/rxeq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan is stitched after synthesis onto ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and are stitched by placement after synthesis"

# no writable field lies above bit 11
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register field lies in bits 11 to 0, so the upper write-data bits are not stored"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.held_request_reg", "u_regs.reg_ack_reg"]
reason = "request and acknowledge of the four-phase register handshake, two stages into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.completion_reg"]
reason = "completion flag of an access, two stages back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address_reg", "u_regs.held_data_reg", "u_regs.held_write_reg"]
reason = "held by the master while reg_req is high, and read in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold_reg"]
to = ["u_regs.reg_rdata_reg"]
reason = "stable while reg_ack is being set, and captured in reg_clk when the synchronized completion is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.q_reg", "u_core_reset_sync.stage1_reg"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset_sync.q_reg", "u_register_reset_sync.stage1_reg"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage synchronizer of reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"
