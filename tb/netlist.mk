BUILD ?= build/limpet_wdm
PYTHON_EXE ?= /opt/eda/bin/python3
RTL_DIR ?= rtl

NETLIST ?= $(BUILD)/final.v
SCAN_REPORT ?= $(BUILD)/scan_chains.rpt
NETLIST_OUT ?= $(BUILD)/netlist

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift reset-x check-netlist-faults

# $(1) testbench name
# the copy swaps every scan flop for the testbench's wrapper, which delays q by 100 ps. in the
# zero-delay clock tree a flop deep in the tree would otherwise take data launched at the same
# edge, and icarus takes neither net delays nor sdf on escaped instance names.
define gate_sim
	@mkdir -p $(NETLIST_OUT)
	sed -E 's/^( *)(sg13g2_sdfrbpq_[12]) /\1\2_delayed /' $(NETLIST) > $(NETLIST_OUT)/$(1)_netlist.v
	iverilog -g2012 -DFUNCTIONAL -s $(1)_tb -o $(NETLIST_OUT)/$(1).vvp $(RTL_DIR)/lw_pkg.sv tb/$(1)_tb.sv \
	  $(NETLIST_OUT)/$(1)_netlist.v $(GATE_MODELS) > $(NETLIST_OUT)/$(1)_compile.log 2>&1 \
	  || { grep -i error $(NETLIST_OUT)/$(1)_compile.log; exit 1; }
endef

scan-shift: $(NETLIST) $(SCAN_REPORT)
	$(call gate_sim,scan_shift)
	/usr/bin/time -f %e -o $(NETLIST_OUT)/scan_shift.seconds vvp -n $(NETLIST_OUT)/scan_shift.vvp \
	  $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_REPORT)) | tee $(NETLIST_OUT)/scan_shift.log
	grep -q '^scan shift PASS' $(NETLIST_OUT)/scan_shift.log

reset-x: $(NETLIST)
	$(call gate_sim,reset_x)
	/usr/bin/time -f %e -o $(NETLIST_OUT)/reset_x.seconds vvp -n $(NETLIST_OUT)/reset_x.vvp | tee $(NETLIST_OUT)/reset_x.log
	grep -q '^reset x PASS' $(NETLIST_OUT)/reset_x.log

# each check must fail on a copy of the netlist with its fault planted
FAULTS_OUT := $(NETLIST_OUT)/faults

# $(1) fault script, $(2) check expected to fail
define netlist_fault
	$(PYTHON_EXE) tests/faults/$(1).py $(NETLIST) $(FAULTS_OUT)/$(1).v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) NETLIST=$(FAULTS_OUT)/$(1).v \
	  NETLIST_OUT=$(FAULTS_OUT)/$(1) > $(FAULTS_OUT)/$(1).log 2>&1; then \
	  echo "$(1): not caught, see $(FAULTS_OUT)/$(1).log"; exit 1; \
	elif grep -qE '(scan shift|reset x) FAIL' $(FAULTS_OUT)/$(1).log; then \
	  echo "$(1): caught"; grep -m 1 'unknown output' $(FAULTS_OUT)/$(1).log || true; grep FAIL $(FAULTS_OUT)/$(1).log | head -3; \
	else echo "$(1): check did not run, see $(FAULTS_OUT)/$(1).log"; exit 1; fi
endef

check-netlist-faults: $(NETLIST) $(SCAN_REPORT)
	@mkdir -p $(FAULTS_OUT)
	$(call netlist_fault,break_chain,scan-shift)
	$(call netlist_fault,float_reset,reset-x)
