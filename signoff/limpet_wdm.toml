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
reason = "ctrl_rst_n is asynchronous by specification. Of the flops it reaches only the first of its two-flop synchronizer on ctrl_clk, and besides it gates the five AXI ready and valid outputs, which are ports"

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

# the project's own checks, each against a fault planted in a copy of the built design.
# the commands call the scripts directly, so that make cannot start the flow again in the copy.
[[fault]]
name = "bank_pins_north"
build = "BUILD_DIR=$build openroad -no_init -exit tests/faults/rotate_bank.tcl && cp $build/faults/rotate_bank.odb $build/9_placed.odb"
command = "CHECK_ODB=$build/9_placed.odb FLOORPLAN_ODB=$build/2_floorplan.odb openroad -no_init -exit flow/check_floorplan.tcl"
says = "fail  bank 2 orientation"
needs = ["$build/9_placed.odb", "$build/2_floorplan.odb"]

[[fault]]
name = "pin_off_its_side"
build = "BUILD_DIR=$build openroad -no_init -exit tests/faults/move_pin.tcl && cp $build/faults/move_pin.odb $build/9_placed.odb"
command = "CHECK_ODB=$build/9_placed.odb FLOORPLAN_ODB=$build/2_floorplan.odb openroad -no_init -exit flow/check_floorplan.tcl"
says = "fail  signal pins on their sides"
needs = ["$build/9_placed.odb", "$build/2_floorplan.odb"]

[[fault]]
name = "no_clock_tree"
build = "cp $build/9_placed.odb $build/final.odb"
command = "BUILD_DIR=$build THREADS=4 FUNC_SDC=constraints/limpet_wdm.func.sdc VIEW_CORNER=slow CHECK_ODB=$build/final.odb CHECK_SPEF=$build/views/limpet_wdm_slow.spef openroad -no_init -exit flow/check_final.tcl"
says = "fail"
needs = ["$build/9_placed.odb", "$build/final.odb", "$build/views/limpet_wdm_slow.spef"]
release = true

[[fault]]
name = "topmetal2_pair"
build = "/opt/eda/bin/python3 tests/faults/tm2_pair.py $build/final.gds $build/tm2_pair.gds && mv $build/tm2_pair.gds $build/final.gds"
command = "/opt/eda/bin/python3 flow/check_tm2.py $build/final.gds"
says = "fail"
needs = ["$build/final.gds"]
release = true

[[fault]]
name = "scan_chain_short"
build = "/opt/eda/bin/python3 tests/faults/break_chain.py $build/final.v $build/broken.v && mv $build/broken.v $build/final.v"
command = "make -f tb/netlist.mk scan-shift BUILD=$build"
says = "scan shift FAIL"
needs = ["$build/final.v", "$build/scan_chains.rpt"]
release = true

[[fault]]
name = "floating_reset"
build = "/opt/eda/bin/python3 tests/faults/float_reset.py $build/final.v $build/floating.v && mv $build/floating.v $build/final.v"
command = "make -f tb/netlist.mk reset-x BUILD=$build"
says = "reset x FAIL"
needs = ["$build/final.v"]
release = true

[[fault]]
name = "idle_at_full_load"
build = "cp $build/power/workload.saif $build/power/idle.saif"
command = "BUILD_DIR=$build THREADS=4 FUNC_SDC=constraints/limpet_wdm.func.sdc openroad -no_init -exit flow/power.tcl"
says = "FAIL"
needs = ["$build/final.odb", "$build/views/limpet_wdm_typ.spef", "$build/power/workload.saif", "$build/power/idle.saif", "$build/power/partial.saif", "$build/power/workload.log", "$build/power/idle.log", "$build/power/partial.log"]
release = true

[[fault]]
name = "pin_antenna_missing"
build = "/opt/eda/bin/python3 tests/faults/lef_antenna.py $build/views/limpet_wdm.lef $build/faulty.lef dsp_valid && mv $build/faulty.lef $build/views/limpet_wdm.lef"
command = "/opt/eda/bin/python3 flow/check_lef_antenna.py $build/views/limpet_wdm.lef"
says = "fail  "
needs = ["$build/views/limpet_wdm.lef"]

[[fault]]
name = "scan_input_open"
build = '''flop=$(awk -F, '$1 == "1" { split($8, order, " "); print order[100] }' $build/views/limpet_wdm.scan.csv) && openroad -python -no_init -exit tests/faults/scan_break.py $build/final.odb $build/broken.odb "$flop" && mv $build/broken.odb $build/final.odb'''
command = "BUILD_DIR=$build THREADS=4 SHIFT_SDC=constraints/limpet_wdm.shift.sdc SCAN_CSV=$build/scan_check.csv openroad -no_init -exit flow/scan_description.tcl"
says = "[ERROR"
needs = ["$build/final.odb", "$build/views/limpet_wdm.scan.csv"]
release = true
