.PHONY: compare-views

# timing model of each corner against flat timing of the routed block, then a model with
# the setup arc of dsp_valid moved by 0.2 ns, which the comparison must fail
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
	$(PYTHON_EXE) tests/faults/model_arc.py $(VIEWS)/$(DESIGN)_typ.lib $(BUILD)/faults/model_arc_typ.lib dsp_valid setup_rising 0.2
	if VIEW_CORNER=typ VIEW_MODEL=$(BUILD)/faults/model_arc_typ.lib VIEW_COMPARE_REPORT=$(BUILD)/faults/model_arc_typ.rpt \
	  $(OPENROAD) flow/compare_views.tcl > $(BUILD)/faults/model_arc.log 2>&1; \
	then echo "model_arc: not caught"; exit 1; fi
	grep -q '^fail typ: .* at dsp_valid setup' $(BUILD)/faults/model_arc.log \
	  || { echo "model_arc: failed elsewhere than dsp_valid, see $(BUILD)/faults/model_arc.log"; exit 1; }
	echo "model_arc: caught"; grep '^fail' $(BUILD)/faults/model_arc.log
