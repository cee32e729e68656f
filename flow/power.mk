BUILD ?= build/limpet_wdm
PYTHON_EXE ?= /opt/eda/bin/python3

POWER := $(BUILD)/power
POWER_RUN ?= $(RUN)
POWER_TESTS := workload idle partial
POWER_JOBS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
POWER_BENCH := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TIMED = /usr/bin/time -f %e -o $(POWER)/$(1).seconds

.PHONY: power check-power-fault

# cell models from the typical liberty. the clock gates have no function there and are
# left out, so their model comes from tb/cells.
$(POWER)/cells.v: $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	yosys -q -l $(POWER)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# the netlist is placed under a wrapper with the rtl's bus ports, because the netlist
# writer can give a bus port bit by bit
$(POWER)/netlist.v: $(BUILD)/final.v flow/power_netlist.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/power_netlist.py $< $@

# the netlist compiles slowly at higher c++ optimization, and the runs are short. most
# synthesized nets begin with an underscore, which verilator leaves out of a trace by default.
$(POWER)/obj/power_sim: $(POWER)/netlist.v $(POWER)/cells.v tb/cells/sg13g2_slgcp_1.v tb/power_trace.sv $(POWER_BENCH) $(RTL_DIR)/lw_pkg.sv
	rm -rf $(POWER)/obj
	$(call POWER_TIMED,power_sim) verilator --binary --timing --trace-saif --trace-underscore -j $(POWER_JOBS) \
	  -CFLAGS -O0 --output-split 20000 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -DFUNCTIONAL \
	  --Mdir $(POWER)/obj -o power_sim \
	  $(RTL_DIR)/lw_pkg.sv $(POWER_BENCH) tb/power_trace.sv \
	  -v $(POWER)/cells.v -v tb/cells/sg13g2_slgcp_1.v \
	  -v $(POWER_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v -v $(POWER_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(POWER)/netlist.v > $(POWER)/verilate.log 2>&1

# activity over one symbol. a plain run checks the bench and gives the window, then two
# traces from time zero end at its edges and the window is their difference.
$(POWER)/%.saif: $(POWER)/obj/power_sim flow/power_window.py
	$(POWER)/obj/power_sim +test=$* > $(POWER)/$*.log
	grep -q '^BENCH PASS' $(POWER)/$*.log
	from=$$(sed -n 's/^FIGURE load_start_ns //p' $(POWER)/$*.log); \
	to=$$(sed -n 's/^FIGURE load_end_ns //p' $(POWER)/$*.log); \
	test -n "$$from" -a -n "$$to"; \
	$(POWER)/obj/power_sim +test=$* +trace_to_ns=$$from +trace_file=$(POWER)/$*.early.saif > $(POWER)/$*.early.log; \
	$(POWER)/obj/power_sim +test=$* +trace_to_ns=$$to +trace_file=$(POWER)/$*.late.saif > $(POWER)/$*.late.log; \
	grep -q '^TRACE' $(POWER)/$*.early.log; \
	grep -q '^TRACE' $(POWER)/$*.late.log; \
	echo "$*: window $$from to $$to ns"
	$(PYTHON_EXE) flow/power_window.py $(POWER)/$*.early.saif $(POWER)/$*.late.saif $@ limpet_wdm_tb
	rm $(POWER)/$*.early.saif $(POWER)/$*.late.saif

# the reports are no make targets, so a failing check leaves them in place. power.rpt holds
# the checks, and power_full, power_idle and power_partial.rpt the figures of each load.
# TREE_GOALS=1 adds the power goals of release 1.1 for each load.
power: $(foreach test,$(POWER_TESTS),$(POWER)/$(test).saif) flow/power.tcl flow/cell_classes.tcl $(BUILD)/views/limpet_wdm.lef
	POWER_RUN=$(POWER_RUN) TREE_GOALS=$(TREE_GOALS) $(call POWER_TIMED,power) $(OPENROAD) flow/power.tcl 2>&1 | tee $(POWER)/power.log

# the full-load activity given as the idle run's must fail the idle target, and a cell class
# that the split does not know must leave the groups short of the total. with TREE_GOALS=1
# the full-load activity given as the idle and partial runs' must fail their goals, and a
# full load with every net toggling twice as often must fail its own.
check-power-fault: $(foreach test,$(POWER_TESTS),$(POWER)/$(test).saif) flow/power.tcl flow/cell_classes.tcl tests/power/new_class.tcl
	@mkdir -p $(POWER)/fault_idle $(POWER)/fault_class
	@if POWER_RUN=$(POWER_RUN) POWER_IDLE_SAIF=$(POWER)/workload.saif POWER_REPORT=$(POWER)/fault_idle/power.rpt \
	  $(OPENROAD) flow/power.tcl > $(POWER)/fault_idle/power.log 2>&1; \
	then echo "full-load activity as idle: not caught"; exit 1; fi
	@grep -E '^idle +share of full load .* FAIL$$' $(POWER)/fault_idle/power.rpt
	@echo "full-load activity as idle: caught"
	@if POWER_RUN=$(POWER_RUN) POWER_CLASSES=tests/power/new_class.tcl POWER_REPORT=$(POWER)/fault_class/power.rpt \
	  $(OPENROAD) flow/power.tcl > $(POWER)/fault_class/power.log 2>&1; \
	then echo "unknown cell class: not caught"; exit 1; fi
	@grep -E '^workload +groups add up .* FAIL$$' $(POWER)/fault_class/power.rpt
	@echo "unknown cell class: caught"
ifeq ($(TREE_GOALS),1)
	@mkdir -p $(POWER)/fault_loads $(POWER)/fault_full
	@if TREE_GOALS=1 POWER_RUN=$(POWER_RUN) POWER_IDLE_SAIF=$(POWER)/workload.saif POWER_PARTIAL_SAIF=$(POWER)/workload.saif \
	  POWER_REPORT=$(POWER)/fault_loads/power.rpt $(OPENROAD) flow/power.tcl > $(POWER)/fault_loads/power.log 2>&1; \
	then echo "full-load activity as idle and partial: not caught"; exit 1; fi
	@grep -E '^idle +standard-cell power goal .* FAIL$$' $(POWER)/fault_loads/power.rpt \
	  || { echo "full-load activity as idle, 2.0 mW goal: not caught"; exit 1; }
	@echo "full-load activity as idle, 2.0 mW goal: caught"
	@grep -E '^partial +standard-cell power goal .* FAIL$$' $(POWER)/fault_loads/power.rpt \
	  || { echo "full-load activity as partial, 8.0 mW goal: not caught"; exit 1; }
	@echo "full-load activity as partial, 8.0 mW goal: caught"
	@$(PYTHON_EXE) tests/faults/double_activity.py $(POWER)/workload.saif $(POWER)/fault_full/workload.saif
	@cp $(POWER)/workload.log $(POWER)/fault_full/workload.log
	@if TREE_GOALS=1 POWER_RUN=$(POWER_RUN) POWER_WORKLOAD_SAIF=$(POWER)/fault_full/workload.saif \
	  POWER_REPORT=$(POWER)/fault_full/power.rpt $(OPENROAD) flow/power.tcl > $(POWER)/fault_full/power.log 2>&1; \
	then echo "doubled full-load activity, 25.76 mW goal: not caught"; exit 1; fi
	@grep -E '^workload +standard-cell power goal .* FAIL$$' $(POWER)/fault_full/power.rpt \
	  || { echo "doubled full-load activity, 25.76 mW goal: not caught"; exit 1; }
	@echo "doubled full-load activity, 25.76 mW goal: caught"
	@rm $(POWER)/fault_full/workload.saif
endif
