.PHONY: compare-views

# a copy of one typical model with the tables of one arc moved by 0.2 ns, which the comparison
# must fail at that arc's rows and at no other.
# $(1) fault, $(2) late or early model, $(3) pin, $(4) timing type, $(5) row check
define model_fault
	$(PYTHON_EXE) tests/faults/model_arc.py $(VIEWS)/$(DESIGN)_typ_$(2).lib $(BUILD)/faults/$(1)_typ.lib $(3) $(4) 0.2
	if VIEW_CORNER=typ $(if $(filter late,$(2)),VIEW_LATE_MODEL,VIEW_EARLY_MODEL)=$(BUILD)/faults/$(1)_typ.lib \
	  VIEW_COMPARE_REPORT=$(BUILD)/faults/$(1)_typ.rpt $(OPENROAD) flow/compare_views.tcl > $(BUILD)/faults/$(1).log 2>&1; \
	then echo "$(1): not caught"; exit 1; fi
	grep -q '^fail typ: ' $(BUILD)/faults/$(1).log || { echo "$(1): no verdict, see $(BUILD)/faults/$(1).log"; exit 1; }
	rows=$$(grep -c '  fail' $(BUILD)/faults/$(1)_typ.rpt || true); \
	planted=$$(grep -cE '^$(3) +$(5) .*  fail' $(BUILD)/faults/$(1)_typ.rpt || true); \
	test $$rows -gt 0 -a $$rows -eq $$planted || { echo "$(1): failed elsewhere than $(3) $(5), see $(BUILD)/faults/$(1)_typ.rpt"; exit 1; }
	echo "$(1): caught"; grep '  fail' $(BUILD)/faults/$(1)_typ.rpt; grep '^fail' $(BUILD)/faults/$(1).log
endef

# late and early timing models of each corner against flat timing of the routed block, then
# a late model with the setup arc of dsp_valid moved and an early model with the clock to
# output arc of sm_valid moved
COMPARE_CORNERS := slow typ fast
compare-views: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(LOGS) $(BUILD)/faults
	failed=""; \
	for corner in $(COMPARE_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/compare_views.tcl > $(LOGS)/compare_views_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -E '^(note|pass|fail) ' $(LOGS)/compare_views_$$corner.log \
	    || { echo "fail $$corner: no verdict, see $(LOGS)/compare_views_$$corner.log"; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "compare-views: failed at$$failed"; exit 1; fi
	$(call model_fault,model_arc,late,dsp_valid,setup_rising,setup)
	$(call model_fault,model_arc_early,early,sm_valid,rising_edge,clock to output min)
