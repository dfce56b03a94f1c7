# Mahaleb-CSA port partition: sign-off configuration
include = "signoff/csa_port.limits.toml"
design = "designs/csa_port.json"

[files]
synth = "build/flow/csa_port/synth.v"
odb = "build/flow/csa_port/final.odb"
gds = "build/flow/csa_port/final.gds"

# Modes, the main one first

[[mode]]
name = "fabric_locked"
sdc = ["constraints/csa_port/fabric_locked.sdc"]

[[mode]]
name = "line_locked"
sdc = ["constraints/csa_port/line_locked.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/csa_port/scan_shift.sdc"]

# Macros of the level above, which the bench builds

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the partition, as the top allots them. The top keeps 40 ps of
# the TM budget for its port buffers, and the register stages on either side of
# the update and register buses share the cycle evenly.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tm_data*"]
modes = ["fabric_locked", "line_locked"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["tm_credit"]
modes = ["fabric_locked", "line_locked"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["upd_*", "csr_*"]
modes = ["fabric_locked", "line_locked"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Structure

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the widest writable partition field is FLUSH_PERIOD[15:0], so the upper half of the shared 32-bit register write bus is not read"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Crossings, mode-specific entries first

[[crossing]]
scheme = "other"
modes = ["line_locked"]
from = ["upd_ready"]
to = ["u_egress.bypass_valid_q", "u_egress.bypass_data_q", "u_egress.skid_valid_q", "u_egress.u_skid_gate.*"]
reason = "upd_ready reaches only the bypass and skid registers, which the synchronized line mode holds off"

[[crossing]]
scheme = "other"
modes = ["line_locked"]
from = ["u_egress.bypass_valid_q", "u_egress.bypass_data_q"]
to = ["upd_*"]
reason = "the egress select, a core register that changes only during a clock switch, shuts the bypass register out in line-locked mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clk_switch.u_tm_hold"]
reason = "core reset holds the tm gate's clock input low, so that a core reset returns port_clk to core_clk even with tm_clk stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
reason = "asynchronous reset inputs, each released through csa_reset_sync or clearing the clock switch's enables"

[[crossing]]
scheme = "other"
from = ["u_switch_ctrl.select_q", "u_clk_switch.core_enable_q"]
to = ["u_clk_switch.tm_stage1_q"]
reason = "the glitch-free switch opens the tm side only for the select with the core side's enable closed; both are core_clk registers that hold still while tm_stage1_q samples them"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_switch.tm_enable_q"]
gated_by = ["u_switch_ctrl.select_q"]
reason = "the tm side's enable, returned to core_clk for the switch and its status"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo.write_gray_q", "u_egress.u_fifo.read_gray_q"]
reason = "Gray pointers of the crossing FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_fifo.g_entry*.data_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.port_ack_q"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_wdata_q", "u_regs.port_rdata_q"]
reason = "held access and read data, steady while the request or acknowledge that qualifies them crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch_ctrl.pending_q", "u_switch_ctrl.select_q", "u_switch_ctrl.drained_q", "u_switch_ctrl.u_select_sync.stage2_q"]
reason = "switch request (its own flop, so that no state decode can glitch into the synchronizer), select, drain and echo of the clock switch sequence"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_reset_sync.stage2_q"]
reason = "the port side's synchronized reset, reported to the core side"
