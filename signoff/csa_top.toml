# Mahaleb-CSA top level: sign-off configuration
include = "signoff/csa_top.limits.toml"
design = "design.json"

[vars]
port_views = "build/flow/csa_port/views"

[files]
synth = "build/flow/csa_top/synth.v"
odb = "build/flow/csa_top/final.odb"
gds = "build/flow/csa_top/final.gds"

# Modes, the main one first

[[mode]]
name = "fabric_locked"
sdc = ["constraints/csa_top/fabric_locked.sdc"]

[[mode]]
name = "line_locked"
sdc = ["constraints/csa_top/line_locked.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/csa_top/scan_shift.sdc"]

# Macros

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "csa_port"
lef = "$port_views/csa_port.lef"
gds = "build/flow/csa_port/final.gds"
lib = { slow = "$port_views/csa_port_SS.lib", typical = "$port_views/csa_port_TT.lib", fast = "$port_views/csa_port_FF.lib" }

# Scan ports, timed in shift against scan_clk

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# Structure

[[allow]]
what = "constant_output"
names = ["fc_data[3]", "fc_data[19]", "fc_data[35]", "fc_data[51]", "fc_data[67]", "fc_data[83]", "fc_data[99]", "fc_data[115]", "fc_data[131]", "fc_data[147]", "fc_data[163]", "fc_data[179]", "fc_data[195]", "fc_data[211]", "fc_data[227]", "fc_data[243]"]
reason = "bit 3 of each record slot is bit 0 of the record's device number, which the bank map fixes to bit 0 of the slot's bank"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave serves NONSEQ and SEQ alike, and IDLE and BUSY alike, so only HTRANS[1] decides a transfer"

# Crossings

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
reason = "each partition synchronizes its own resets, and its own sign-off checks that"

[[crossing]]
scheme = "other"
from = ["u_port*.upd_valid", "u_port*.upd_voq", "u_port*.upd_delta"]
reason = "a partition drives its update outputs from core_clk registers in both modes; its tm_clk pin times only its TM pins in line-locked mode"

[[crossing]]
scheme = "other"
from = ["gen_capture*.u_capture.upd_ready", "u_regfile.csr_*"]
to = ["u_port*.upd_ready", "u_port*.csr_*"]
reason = "a partition samples upd_ready and its register port on core_clk in both modes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "port_rst_n"]
reason = "asynchronous reset inputs, each released through csa_reset_sync here or in a partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_level", "u_ahb_bridge.acknowledge_level"]
reason = "request and acknowledge levels of the AHB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_*", "u_ahb_bridge.response_*"]
reason = "held access and response of the AHB bridge, steady while the level that qualifies them crosses"

# Coverage exclusions

[[coverage.exclude]]
module = "csa_ahb_bridge"
text = ["end else if (!acknowledge_seen) begin"]
reason = "CLEAR never finds the last acknowledge still high. The core side drops it within three core_clk cycles of the falling request, less than one hclk period, and the next access reaches CLEAR at least four hclk edges after the request fell. Only scan capture, with every root on scan_clk, runs both sides at one rate, and it is not a functional mode."
