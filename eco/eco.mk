# the eco's own build folder, made by a make of its own with BUILD set to that folder and
# ECO_BASE to the released build. the eco database stands in for the flow's final stage, so
# the gds, views, power and checks of the main makefile run on it unchanged.

# parasitics of the released database as sign-off extracts them, capacitance scaled by the
# corner's factor in the unit line as sign-off does (1.12 slow, 0.88 fast)
$(STAMPS)/eco_extract.hash: FORCE
	$(call stamp,flow/extract.tcl flow/kit.tcl $(ECO_BASE)/final.odb,)
$(BUILD)/start.spef: $(STAMPS)/eco_extract.hash
	@mkdir -p $(LOGS)
	EXTRACT_ODB=$(ECO_BASE)/final.odb EXTRACT_SPEF=$@ $(call TIMED,eco_extract) $(OPENROAD) flow/extract.tcl > $(LOGS)/eco_extract.log 2>&1
$(BUILD)/start_slow.spef: $(BUILD)/start.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $< > $@
	grep -q '^\*C_UNIT 1.12 PF$$' $@
$(BUILD)/start_fast.spef: $(BUILD)/start.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $< > $@
	grep -q '^\*C_UNIT 0.88 PF$$' $@

final: $(BUILD)/final.odb
$(STAMPS)/eco.hash: FORCE
	$(call stamp,eco/$(ECO).tcl $(COMMON) $(FUNC_SDC) $(ECO_BASE)/final.odb,)
$(BUILD)/final.odb: $(STAMPS)/eco.hash $(BUILD)/start_slow.spef $(BUILD)/start_fast.spef
	@mkdir -p $(LOGS)
	ECO_DIR=$(BUILD) ECO_START=$(ECO_BASE)/final.odb $(call TIMED,eco) $(OPENROAD) eco/$(ECO).tcl 2>&1 | tee $(LOGS)/eco.log
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

# scan chains keep their order through the eco
$(BUILD)/scan_chains.rpt: $(ECO_BASE)/scan_chains.rpt
	cp $< $@

# the floorplan check and the no-tree fault read the released build's early stages
CHECK_ODB := $(BUILD)/final.odb
FLOORPLAN_ODB := $(ECO_BASE)/2_floorplan.odb
PLACED_ODB := $(ECO_BASE)/9_placed.odb
CENSUS_STAGES := final

# the kit's antenna deck made stricter, so that a diode counts only where it is joined below
# the metal under test. it is written at run time from the kit's deck and takes about half an
# hour, so it runs outside ci and the sign-off.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict: $(BUILD)/final.gds
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(BUILD)/antenna_strict.drc
	grep -q '"d" => diode' $(BUILD)/antenna_strict.drc
	$(call TIMED,antenna_strict) klayout -b -r $(BUILD)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(BUILD)/antenna_strict.lyrdb) > $(LOGS)/antenna_strict.log 2>&1
	$(PYTHON_EXE) -c 'import sys, xml.etree.ElementTree as tree; \
	  items = tree.parse(sys.argv[1]).getroot().find("items"); \
	  print("strict antenna deck:", 0 if items is None else len(items), "markers")' $(BUILD)/antenna_strict.lyrdb
