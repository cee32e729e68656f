include = ["signoff/limpet_wdm.limits.toml", "signoff/limpet_wdm.sources.toml"]
design = "design.json"
patience = 4

# the control clock is the core clock divided at its source
related_clocks = [["clk", "ctrl_clk"]]

# the flow's build folder, so a run can judge another build: -D build=build/route
[vars]
build = "build/limpet_wdm"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/limpet_wdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limpet_wdm.shift.sdc"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the ports stand in the RTL unconnected"

# power over the loaded Walsh symbol of the workload run. the feed points of the grid are in
# the included sources file.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# reset inputs, synchronized by two flops on their own clocks
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous by specification and reaches only the first flop of its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset.u_sync.stage1"]
modes = ["func"]
reason = "ctrl_rst_n is asynchronous by specification and reaches only the first flop of its two-flop synchronizer on ctrl_clk"

# AXI responses are OKAY or SLVERR, whose low bit is 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

# AXI inputs that no register reads
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addr[1:0] is ignored, because every access addresses a whole 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable field lies in bits 7:4 or 31:13 (CONTROL uses bits 0 and 11:8, a user entry bits 3:0 and 12:8), and the counters and error capture clear on any strobed write whatever the data"
