# the filled layout's build folder, made by a make of its own with BUILD set to that folder,
# FILL_BASE to the eco's build and RELEASE_BASE to the flow's. the database is the eco's with
# the metal fill added as fill objects, the netlist is the eco's, and the gds is the eco's with
# every fill shape, so the views, power and checks of the main makefile run on it unchanged.

# scan chains keep their order through the eco and the fill, so they are the flow's
$(BUILD)/scan_chains.rpt: $(RELEASE_BASE)/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# wires that the fill keeps clear of, from the eco's timing with its own parasitics. releases
# 1.0.2 and 1.1 took the worst 20 paths of each endpoint. the user table's arrival counts each
# end hundreds of paths within the keep-out's slack, through nets that the worst 20 miss, and
# release 1.2 takes up to 1000.
KEEPOUT_PATHS ?= 20
$(STAMPS)/fill_keepout.hash: FORCE
	$(call stamp,eco/fill_keepout.tcl $(COMMON) $(FUNC_SDC) $(FILL_BASE)/final.odb $(FILL_BASE)/views/limpet_wdm_slow.spef $(FILL_BASE)/views/limpet_wdm_fast.spef,$(KEEPOUT_PATHS))
$(BUILD)/fill_keepout.txt.gz: $(STAMPS)/fill_keepout.hash
	@mkdir -p $(LOGS)
	KEEPOUT_ODB=$(FILL_BASE)/final.odb KEEPOUT_VIEWS=$(FILL_BASE)/views KEEPOUT_SHAPES=$@ KEEPOUT_PATHS=$(KEEPOUT_PATHS) \
	  $(OPENROAD) eco/fill_keepout.tcl > $(LOGS)/fill_keepout.log 2>&1 || { rm -f $@; tail -5 $(LOGS)/fill_keepout.log; exit 1; }
	grep '^keep-out:' $(LOGS)/fill_keepout.log

# fill in the top cell of the eco's gds, the rectangles for the timing bound, and the density
# of each layer before and after. the scan chains come along, because a planted fault of the
# sign-off run reads them before any own check has asked for them.
gds: $(BUILD)/final.gds $(BUILD)/scan_chains.rpt
$(STAMPS)/fill.hash: FORCE
	$(call stamp,eco/fill.py $(FILL_BASE)/final.gds,)
$(BUILD)/final.gds: $(STAMPS)/fill.hash $(BUILD)/fill_keepout.txt.gz
	@mkdir -p $(LOGS)
	$(call TIMED,fill) $(PYTHON_EXE) eco/fill.py $(FILL_BASE)/final.gds $@ $(BUILD)/fill_shapes.txt.gz $(BUILD)/fill.rpt \
	  $(BUILD)/fill_keepout.txt.gz > $(LOGS)/fill.log 2>&1 || { rm -f $@; tail -5 $(LOGS)/fill.log; exit 1; }
	cat $(BUILD)/fill.rpt
$(BUILD)/fill_shapes.txt.gz $(BUILD)/fill.rpt: $(BUILD)/final.gds ;

# the database with the metal fill
final: $(BUILD)/final.odb
$(STAMPS)/fill_db.hash: FORCE
	$(call stamp,eco/fill_db.tcl $(FILL_BASE)/final.odb $(FILL_BASE)/final.v $(BUILD)/fill_shapes.txt.gz,)
$(BUILD)/final.odb: $(STAMPS)/fill_db.hash $(BUILD)/final.gds
	@mkdir -p $(LOGS)
	FILL_START=$(FILL_BASE)/final.odb FILL_SHAPES=$(BUILD)/fill_shapes.txt.gz FILL_DIR=$(BUILD) \
	  $(call TIMED,fill_db) $(OPENROAD) eco/fill_db.tcl > $(LOGS)/fill_db.log 2>&1 || { rm -f $@; tail -5 $(LOGS)/fill_db.log; exit 1; }
	grep '^fill:' $(LOGS)/fill_db.log
	cp $(FILL_BASE)/final.v $(BUILD)/final.v
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

# the floorplan check and the no-tree fault read the flow's early stages
CHECK_ODB := $(BUILD)/final.odb
FLOORPLAN_ODB := $(RELEASE_BASE)/2_floorplan.odb
PLACED_ODB := $(RELEASE_BASE)/9_placed.odb
CENSUS_STAGES := final

# timing with every fill shape taken as grounded metal, against the eco's database without it
$(STAMPS)/fill_timing.hash: FORCE $(BUILD)/fill_shapes.txt.gz
	$(call stamp,eco/fill_timing.tcl flow/extract.tcl $(COMMON) $(FUNC_SDC) $(FILL_BASE)/final.odb $(BUILD)/fill_shapes.txt.gz,)
$(BUILD)/fill_timing/fill_timing.rpt: $(STAMPS)/fill_timing.hash
	@mkdir -p $(LOGS)
	FILL_ODB=$(FILL_BASE)/final.odb FILL_SHAPES=$(BUILD)/fill_shapes.txt.gz FILL_DIR=$(@D) $(call TIMED,fill_timing) \
	  $(OPENROAD) eco/fill_timing.tcl > $(LOGS)/fill_timing.log 2>&1 || { tail -20 $(LOGS)/fill_timing.log; exit 1; }
	tail -2 $@
timing-bound: $(BUILD)/fill_timing/fill_timing.rpt
