HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_SDC_SPEFS := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC_CHECKS := $(BUILD)/checks/handoff_sdc

.PHONY: handoff-sdc check-handoff-sdc clock-skew check-clock-skew

# constraints of each mode with the port delays resolved on the routed database
# $(1) mode, $(2) project constraints
define handoff_sdc
$(VIEWS)/$(DESIGN).$(1).sdc: $(2) flow/handoff_sdc.tcl flow/kit.tcl $(BUILD)/final.odb $(HANDOFF_SDC_SPEFS)
	@mkdir -p $(LOGS)
	VIEW_MODE=$(1) $$(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$(1).log 2>&1 \
	  || { rm -f $$@; tail -5 $(LOGS)/handoff_sdc_$(1).log; exit 1; }
	grep -E '^$(1):' $(LOGS)/handoff_sdc_$(1).log
endef
$(eval $(call handoff_sdc,func,$(FUNC_SDC)))
$(eval $(call handoff_sdc,shift,$(SHIFT_SDC)))
handoff-sdc: $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc

# the written constraints against the project's at every mode and corner, and a copy with
# one port's input delay moved must fail
check-handoff-sdc: $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc
	@mkdir -p $(HANDOFF_SDC_CHECKS) $(BUILD)/faults
	@failed=0; \
	for mode in func shift; do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    log=$(HANDOFF_SDC_CHECKS)/$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(pass|fail)' $$log || { echo "fail  $$mode $$corner: the check did not finish, see $$log"; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0
	$(PYTHON_EXE) tests/faults/handoff_sdc.py $(VIEWS)/$(DESIGN).func.sdc $(BUILD)/faults/handoff_sdc.func.sdc dsp_valid
	@if HANDOFF_SDC=$(BUILD)/faults/handoff_sdc.func.sdc VIEW_MODE=func VIEW_CORNER=slow \
	  $(OPENROAD) flow/check_handoff_sdc.tcl > $(BUILD)/faults/handoff_sdc.log 2>&1; \
	then echo "handoff_sdc: not caught"; exit 1; \
	elif grep '^fail' $(BUILD)/faults/handoff_sdc.log; then echo "handoff_sdc: caught"; \
	else echo "handoff_sdc: the check did not run, see $(BUILD)/faults/handoff_sdc.log"; exit 1; fi

# allowed skew between the clk and ctrl_clk pins, from the slack of the paths between the two
# clocks in each mode and corner, for the hand-off
CLOCK_SKEW_CASES := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode):$(corner)))
$(VIEWS)/$(DESIGN).clock_skew.rpt: flow/clock_skew.tcl flow/kit.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/final.odb $(HANDOFF_SDC_SPEFS)
	@mkdir -p $(LOGS)
	for case in $(CLOCK_SKEW_CASES); do \
	  VIEW_MODE=$${case%%:*} VIEW_CORNER=$${case##*:} $(OPENROAD) flow/clock_skew.tcl > $(LOGS)/clock_skew_$${case/:/_}.log 2>&1 \
	    || { rm -f $@; tail -5 $(LOGS)/clock_skew_$${case/:/_}.log; exit 1; }; \
	done
	$(OPENROAD) flow/clock_skew.tcl > $(LOGS)/clock_skew.log 2>&1 || { rm -f $@; tail -5 $(LOGS)/clock_skew.log; exit 1; }
	grep '^clock skew:' $(LOGS)/clock_skew.log
clock-skew: $(VIEWS)/$(DESIGN).clock_skew.rpt

# the skew script stops on constraints that leave the clocks no path between them
check-clock-skew: $(VIEWS)/$(DESIGN).clock_skew.rpt
	@mkdir -p $(BUILD)/faults
	{ cat $(FUNC_SDC); echo 'set_false_path -from [get_clocks ctrl_clk] -to [get_clocks clk]'; } > $(BUILD)/faults/no_crossing.sdc
	@if CLOCK_SKEW_SDC=$(BUILD)/faults/no_crossing.sdc CLOCK_SKEW_TSV=$(BUILD)/faults/no_crossing.tsv VIEW_MODE=func VIEW_CORNER=slow BUILD_DIR=$(BUILD) \
	  $(OPENROAD) flow/clock_skew.tcl > $(BUILD)/faults/no_crossing.log 2>&1; \
	then echo "no_crossing: not caught"; exit 1; \
	elif grep -q 'FLW-1204' $(BUILD)/faults/no_crossing.log; then echo "no_crossing: caught"; grep 'FLW-1204' $(BUILD)/faults/no_crossing.log; \
	else echo "no_crossing: the script did not run, see $(BUILD)/faults/no_crossing.log"; exit 1; fi
	cat $<
