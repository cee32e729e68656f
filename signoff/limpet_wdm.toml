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
