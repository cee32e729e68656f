DESIGN := limpet_wdm
BUILD ?= build/$(DESIGN)
# the run that the build folder holds, named in the power reports
RUN ?= route-05
# the physical stages repeat exactly only at one thread count
THREADS ?= 8
RTL_DIR ?= rtl
LANES := $(shell sed -nE 's/.*localparam int LANES = ([0-9]+);.*/\1/p' $(RTL_DIR)/lw_pkg.sv)
OTHER_LANES ?= $(if $(filter 4,$(LANES)),2,4)
PYTHON_EXE ?= /opt/eda/bin/python3

FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
RTL := $(RTL_DIR)/lw_pkg.sv $(filter-out $(RTL_DIR)/lw_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

export BUILD_DIR := $(BUILD)
export THREADS FUNC_SDC SHIFT_SDC
export TMPDIR := /tmp

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
TIMED = /usr/bin/time -f %e -o $(LOGS)/$(1).seconds

# a stage reruns when the content of its inputs changes. each stamp holds a hash of them
# and is rewritten only when that hash differs, so file dates never matter
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# settings of a release that differ from the flow's, read after them
RELEASE_SETTINGS ?=
export RELEASE_SETTINGS
COMMON := flow/common.tcl flow/kit.tcl flow/settings.tcl $(RELEASE_SETTINGS)

.PHONY: all synth floorplan macros pins scan pdn global-place repair detail-place report \
  chains cts cts-repair global-route antennas detail-route fill flow-eco route final gds views \
  scan-description handoff check-lef-antenna check-scan-description \
  check-final check-tm2 check-spares check-spares-fault check-final-faults power-sources signoff signoff-record signoff-density signoff-extra-rules census paths eco filled timing-bound tree spare trial signoff-trial clock-estimate \
  synth-lanes check-floorplan check-faults picture route-picture clock-picture spare-picture bench function bench-other-lanes early ci clean FORCE
.DEFAULT_GOAL := all
FORCE:

all: report

# synthesis
synth: $(BUILD)/1_synth.v
$(STAMPS)/synth.hash: FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl flow/abc.script $(RTL),$(RTL))
$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	SYNTH_OUT=$(BUILD) SYNTH_RTL="$(RTL)" $(call TIMED,synth) yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth_cells.txt

# lane count study on a copy of the rtl with the package's LANES edited
LANES_BUILD := $(BUILD)/lanes$(OTHER_LANES)
$(STAMPS)/synth_lanes.hash: FORCE
	$(call stamp,flow/synth.tcl flow/kit.tcl flow/abc.script $(RTL),$(OTHER_LANES))
$(LANES_BUILD)/1_synth.v: $(STAMPS)/synth_lanes.hash
	@mkdir -p $(LOGS) $(LANES_BUILD)
	rm -rf $(LANES_BUILD)/rtl
	cp -r $(RTL_DIR) $(LANES_BUILD)/rtl
	sed -i -E 's/(localparam int LANES = )[0-9]+;/\1$(OTHER_LANES);/' $(LANES_BUILD)/rtl/lw_pkg.sv
	grep -q 'localparam int LANES = $(OTHER_LANES);' $(LANES_BUILD)/rtl/lw_pkg.sv
	SYNTH_OUT=$(LANES_BUILD) SYNTH_RTL="$(subst $(RTL_DIR)/,$(LANES_BUILD)/rtl/,$(RTL))" \
	  $(call TIMED,synth_lanes) yosys -q -l $(LOGS)/synth_lanes.log -c flow/synth.tcl
synth-lanes: $(BUILD)/1_synth.v $(LANES_BUILD)/1_synth.v
	@echo "LANES $$(sed -nE 's/.*localparam int LANES = ([0-9]+);.*/\1/p' $(RTL_DIR)/lw_pkg.sv): $$(cat $(BUILD)/synth_cells.txt)"
	@echo "LANES $(OTHER_LANES): $$(cat $(LANES_BUILD)/synth_cells.txt)"

# the clock tree stage's script. release 1.0.2 grows its tree with the tool's builder, release
# 1.1 places a distribution designed from the floorplan and leaves the builder the subtrees
CLOCK_TREE ?= clock_tree

# physical stages, each from the previous checkpoint
define stage
$(1): $(BUILD)/$(2).odb
$(STAMPS)/$(2).hash: FORCE
	$$(call stamp,flow/$(3).tcl $(COMMON) $(4),)
$(BUILD)/$(2).odb: $(STAMPS)/$(2).hash $(5)
	@mkdir -p $(LOGS)
	$$(call TIMED,$(2)) $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(LOGS)/$(2).log
endef

$(eval $(call stage,floorplan,2_floorplan,floorplan,$(FUNC_SDC),$(BUILD)/1_synth.v))
$(eval $(call stage,macros,3_macros,macro_place,,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,pins,4_pins,pin_place,,$(BUILD)/3_macros.odb))
$(eval $(call stage,scan,5_scan,scan,$(FUNC_SDC),$(BUILD)/4_pins.odb))
$(eval $(call stage,pdn,6_pdn,pdn,,$(BUILD)/5_scan.odb))
$(eval $(call stage,global-place,7_global_place,global_place,,$(BUILD)/6_pdn.odb))
$(eval $(call stage,repair,8_repair,repair,$(FUNC_SDC),$(BUILD)/7_global_place.odb))
$(eval $(call stage,detail-place,9_placed,detail_place,,$(BUILD)/8_repair.odb))
$(eval $(call stage,chains,10_chains,scan_chains,,$(BUILD)/9_placed.odb))
$(eval $(call stage,cts,11_cts,$(CLOCK_TREE),$(FUNC_SDC) flow/clock_balance.tcl,$(BUILD)/10_chains.odb))
$(eval $(call stage,cts-repair,12_cts_repair,cts_repair,$(FUNC_SDC),$(BUILD)/11_cts.odb))
$(eval $(call stage,global-route,13_global_route,global_route,$(FUNC_SDC),$(BUILD)/12_cts_repair.odb))
$(eval $(call stage,antennas,14_antennas,antennas,$(FUNC_SDC),$(BUILD)/13_global_route.odb))
$(eval $(call stage,detail-route,15_routed,detail_route,,$(BUILD)/14_antennas.odb))
$(eval $(call stage,fill,16_fill,fill,,$(BUILD)/15_routed.odb))
$(eval $(call stage,flow-eco,17_eco,eco,$(FUNC_SDC) flow/eco_repair.tcl,$(BUILD)/16_fill.odb $(BUILD)/16_fill.spef))
$(STAMPS)/extract.hash: FORCE
	$(call stamp,flow/extract.tcl flow/kit.tcl,)
$(BUILD)/16_fill.spef: $(STAMPS)/extract.hash $(BUILD)/16_fill.odb
	EXTRACT_ODB=$(BUILD)/16_fill.odb EXTRACT_SPEF=$@ $(call TIMED,extract) $(OPENROAD) flow/extract.tcl > $(LOGS)/extract.log 2>&1
route: $(BUILD)/15_routed.odb

# final database, def and netlist, and the gds streamed from them with the kit's layouts.
# in an eco's build the eco database is the final one.
ifdef FILL_BASE
include eco/fill.mk
else ifdef ECO_BASE
include eco/eco.mk
else
final: $(BUILD)/final.odb
$(STAMPS)/final.hash: FORCE
	$(call stamp,flow/final.tcl $(COMMON),)
$(BUILD)/final.odb: $(STAMPS)/final.hash $(BUILD)/17_eco.odb
	$(call TIMED,final) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
endif

# in the filled layout's build the gds is the eco's with fill
ifndef FILL_BASE
gds: $(BUILD)/final.gds
$(STAMPS)/gds.hash: FORCE
	$(call stamp,flow/stream_gds.py,)
$(BUILD)/final.gds: $(STAMPS)/gds.hash $(BUILD)/final.odb
	$(call TIMED,gds) $(PYTHON_EXE) flow/stream_gds.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/gds.log
endif

# hand-off views: parasitics and a late and an early timing model for each corner, the
# abstract with its pin antennas, netlist, constraints with their port delays resolved, gds
# and the scan chains. handoff adds the power reports.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
KIT_CELL_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).scan.csv handoff-sdc
$(STAMPS)/views.hash: FORCE
	$(call stamp,flow/views.tcl flow/early_model.py flow/pin_antennas.tcl flow/check_lef_antenna.py flow/kit.tcl $(FUNC_SDC) $(SHIFT_SDC),)
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.hash $(BUILD)/final.odb $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/$(DESIGN)_*.lib
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(call TIMED,views_$$corner) $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  $(PYTHON_EXE) flow/early_model.py $(VIEWS)/$(DESIGN)_$${corner}_late.lib $(BUILD)/views_early_$$corner.tsv \
	    $(VIEWS)/$(DESIGN)_$${corner}_early.lib; \
	done
	$(OPENROAD) flow/pin_antennas.tcl > $(LOGS)/pin_antennas.log 2>&1 || { tail -20 $(LOGS)/pin_antennas.log; exit 1; }
	$(PYTHON_EXE) flow/check_lef_antenna.py $@
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	for corner in $(VIEW_CORNERS); do \
	  awk -v corner=$$corner '/^\*C_UNIT/ { unit = $$2 } /^\*D_NET/ { nets++; total += $$3 } \
	    END { printf "%-4s spef: %d nets, %.3f pF of wire (unit %s pF)\n", corner, nets, total * unit, unit }' \
	    $(VIEWS)/$(DESIGN)_$$corner.spef; \
	done

# scan chains traced through the final database, with the shift settings
scan-description: $(VIEWS)/$(DESIGN).scan.csv
$(STAMPS)/scan_description.hash: FORCE
	$(call stamp,flow/scan_description.tcl flow/kit.tcl flow/settings.tcl $(SHIFT_SDC),)
$(VIEWS)/$(DESIGN).scan.csv: $(STAMPS)/scan_description.hash $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	$(OPENROAD) flow/scan_description.tcl > $(LOGS)/scan_description.log 2>&1 \
	  || { tail -5 $(LOGS)/scan_description.log; exit 1; }
	grep -E '^(chain|scan description)' $(LOGS)/scan_description.log

# the views and the three power reports in one folder, and nothing else there
POWER_REPORTS := $(foreach load,idle partial full,$(BUILD)/power/power_$(load).rpt)
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(notdir $(FUNC_SDC) $(SHIFT_SDC)) $(DESIGN).scan.csv $(DESIGN).clock_skew.rpt \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner)_late.lib $(DESIGN)_$(corner)_early.lib $(DESIGN)_$(corner).spef) $(notdir $(POWER_REPORTS))
handoff: views power clock-skew
	for report in $(POWER_REPORTS); do \
	  test -s $$report || { echo "handoff: $$report is missing"; exit 1; }; \
	done
	cp $(POWER_REPORTS) $(VIEWS)/
	diff <(printf '%s\n' $(HANDOFF_FILES) | sort) <(ls $(VIEWS) | sort) \
	  || { echo "handoff: $(VIEWS) differs from the hand-off list"; exit 1; }
	ls -l $(VIEWS)

# the antenna check passes on the abstract and fails on a copy with one pin's areas taken
# out, and the annotation stops on a cell pin whose area the kit's abstract lacks
check-lef-antenna: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(BUILD)/faults
	$(PYTHON_EXE) flow/check_lef_antenna.py $<
	$(PYTHON_EXE) tests/faults/lef_antenna.py $< $(BUILD)/faults/lef_antenna.lef dsp_valid
	if $(PYTHON_EXE) flow/check_lef_antenna.py $(BUILD)/faults/lef_antenna.lef > $(BUILD)/faults/lef_antenna.log 2>&1; \
	then echo "lef_antenna: not caught"; exit 1; else echo "lef_antenna: caught"; grep '^fail' $(BUILD)/faults/lef_antenna.log; fi
	sed '/^MACRO sg13g2_dlygate4sd3_1$$/,/^END sg13g2_dlygate4sd3_1$$/{/ANTENNAGATEAREA/d}' $(KIT_CELL_LEF) \
	  > $(BUILD)/faults/cells_no_gate.lef
	if PIN_ANTENNA_LEFS="$(BUILD)/faults/cells_no_gate.lef $(KIT_SRAM_LEF)" PIN_ANTENNA_OUT=$(BUILD)/faults/cells_no_gate_out.lef \
	  PIN_ANTENNA_REPORT=$(BUILD)/faults/cells_no_gate.rpt $(OPENROAD) flow/pin_antennas.tcl > $(BUILD)/faults/cells_no_gate.log 2>&1; \
	then echo "cells_no_gate: not caught"; exit 1; else echo "cells_no_gate: caught"; grep '^\[ERROR' $(BUILD)/faults/cells_no_gate.log; fi

# the chain trace fails on a database with one scan data input left open
check-scan-description: $(VIEWS)/$(DESIGN).scan.csv
	@mkdir -p $(BUILD)/faults
	flop=$$(awk -F, '$$1 == "1" { split($$8, order, " "); print order[100] }' $<); \
	openroad -python -no_init -exit tests/faults/scan_break.py $(BUILD)/final.odb $(BUILD)/faults/scan_break.odb "$$flop" \
	  > $(BUILD)/faults/scan_break.log 2>&1 || { tail -5 $(BUILD)/faults/scan_break.log; exit 1; }
	if SCAN_ODB=$(BUILD)/faults/scan_break.odb SCAN_CSV=$(BUILD)/faults/scan_break.csv \
	  $(OPENROAD) flow/scan_description.tcl >> $(BUILD)/faults/scan_break.log 2>&1; \
	then echo "scan_break: not caught"; exit 1; else echo "scan_break: caught"; grep '^\[ERROR' $(BUILD)/faults/scan_break.log; fi
	rm $(BUILD)/faults/scan_break.odb

PLACED_ODB ?= $(BUILD)/9_placed.odb

# the project's own checks of the final design: utilization, clock insertion and skew at
# each corner, and topmetal2 spacing in the gds. with TREE_GOALS=1 the goals of release 1.1
# are judged, and the clock pin slew also in the shift mode. a goal missed no worse than its
# row in signoff/pending is reported open.
CHECK_CORNERS := slow typ fast
check-final: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(BUILD)/checks
	for corner in $(CHECK_CORNERS); do \
	  VIEW_CORNER=$$corner CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/views/limpet_wdm_$$corner.spef TREE_GOALS=$(TREE_GOALS) \
	    $(OPENROAD) flow/check_final.tcl > $(BUILD)/checks/final_$$corner.log 2>&1 \
	    || { grep -E '^(fail|pass|open|core|util|clk|ctrl)|ERROR' $(BUILD)/checks/final_$$corner.log; exit 1; }; \
	  grep -E '^(fail|pass|open|meet|miss|core|util|clk|ctrl)' $(BUILD)/checks/final_$$corner.log; \
	done
ifeq ($(TREE_GOALS),1)
	for corner in $(CHECK_CORNERS); do \
	  CHECK_MODE=shift VIEW_CORNER=$$corner CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/views/limpet_wdm_$$corner.spef TREE_GOALS=1 \
	    $(OPENROAD) flow/check_final.tcl > $(BUILD)/checks/final_$${corner}_shift.log 2>&1 \
	    || { grep -E '^(fail|pass)|ERROR' $(BUILD)/checks/final_$${corner}_shift.log; exit 1; }; \
	  grep -E '^(fail|pass)' $(BUILD)/checks/final_$${corner}_shift.log; \
	done
endif
check-tm2: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/check_tm2.py $(BUILD)/final.gds

# spare cells of release 1.2: their ties, count and distance from the logic, and the same
# check seen to fail on a copy with the clusters east of 1,900 um taken out
check-spares: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/checks
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) flow/check_spares.tcl > $(BUILD)/checks/spares.log 2>&1 \
	  || { grep -E '^(fail|pass)|ERROR' $(BUILD)/checks/spares.log; exit 1; }
	grep -E '^(fail|pass)' $(BUILD)/checks/spares.log
check-spares-fault: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/faults
	CHECK_ODB=$(BUILD)/final.odb FAULT_ODB=$(BUILD)/faults/drop_clusters.odb $(OPENROAD) tests/faults/drop_clusters.tcl \
	  > $(BUILD)/faults/drop_clusters_build.log 2>&1
	if CHECK_ODB=$(BUILD)/faults/drop_clusters.odb $(OPENROAD) flow/check_spares.tcl > $(BUILD)/faults/drop_clusters.log 2>&1 \
	  || ! grep -q '^fail  distance' $(BUILD)/faults/drop_clusters.log; \
	then echo "drop_clusters: not caught"; exit 1; \
	else echo "drop_clusters: caught"; grep '^fail' $(BUILD)/faults/drop_clusters.log; fi
	rm $(BUILD)/faults/drop_clusters.odb

# each check above seen to fail on a bad input: a database without a clock tree, and a
# gds with two wide topmetal2 lines too close. with TREE_GOALS=1 each goal of release 1.1
# fails once: the slow parasitics with a register clock pin, an sram clock pin or the clk
# port at the end of a long detour, and a database with a thousand hold delay cells more.
check-final-faults: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(BUILD)/faults
	if VIEW_CORNER=slow CHECK_ODB=$(PLACED_ODB) CHECK_SPEF=$(BUILD)/views/limpet_wdm_slow.spef \
	  $(OPENROAD) flow/check_final.tcl > $(BUILD)/faults/no_tree.log 2>&1; \
	then echo "no_tree: not caught"; exit 1; else echo "no_tree: caught"; grep '^fail' $(BUILD)/faults/no_tree.log; fi
	$(PYTHON_EXE) tests/faults/tm2_pair.py $(BUILD)/final.gds $(BUILD)/faults/tm2_pair.gds
	if $(PYTHON_EXE) flow/check_tm2.py $(BUILD)/faults/tm2_pair.gds > $(BUILD)/faults/tm2_pair.log 2>&1; \
	then echo "tm2_pair: not caught"; exit 1; else echo "tm2_pair: caught"; grep '^fail' $(BUILD)/faults/tm2_pair.log; fi
ifeq ($(TREE_GOALS),1)
	$(PYTHON_EXE) tests/faults/clock_detour.py $(BUILD)/views/limpet_wdm_slow.spef $(BUILD)/faults/register_detour.spef \
	  'u_fht.delay_stage[0].channel[0].data_q[0]$$_DFF_P_/CLK' 3000
	if TREE_GOALS=1 VIEW_CORNER=slow CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/faults/register_detour.spef \
	  $(OPENROAD) flow/check_final.tcl > $(BUILD)/faults/register_detour.log 2>&1 \
	  || ! grep -q '^fail  clk: skew' $(BUILD)/faults/register_detour.log; \
	then echo "register_detour: not caught"; exit 1; \
	else echo "register_detour: caught"; grep '^fail  clk: skew' $(BUILD)/faults/register_detour.log; fi
	rm $(BUILD)/faults/register_detour.spef
	$(PYTHON_EXE) tests/faults/clock_detour.py $(BUILD)/views/limpet_wdm_slow.spef $(BUILD)/faults/sram_detour.spef \
	  'g_bank[2].u_bank.u_sram.u_macro/A_CLK' 3000
	if TREE_GOALS=1 VIEW_CORNER=slow CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/faults/sram_detour.spef \
	  $(OPENROAD) flow/check_final.tcl > $(BUILD)/faults/sram_detour.log 2>&1 \
	  || ! grep -q '^fail  clk: sram clock pins' $(BUILD)/faults/sram_detour.log; \
	then echo "sram_detour: not caught"; exit 1; \
	else echo "sram_detour: caught"; grep '^fail  clk: sram clock pins' $(BUILD)/faults/sram_detour.log; fi
	if TREE_GOALS=1 CHECK_MODE=shift VIEW_CORNER=slow CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/faults/sram_detour.spef \
	  $(OPENROAD) flow/check_final.tcl > $(BUILD)/faults/sram_detour_shift.log 2>&1 \
	  || ! grep -q '^fail  clock pin slew' $(BUILD)/faults/sram_detour_shift.log; \
	then echo "sram_detour_shift: not caught"; exit 1; \
	else echo "sram_detour_shift: caught"; grep '^fail  clock pin slew' $(BUILD)/faults/sram_detour_shift.log; fi
	rm $(BUILD)/faults/sram_detour.spef
	$(PYTHON_EXE) tests/faults/clock_detour.py $(BUILD)/views/limpet_wdm_slow.spef $(BUILD)/faults/root_detour.spef clk 6000
	if TREE_GOALS=1 VIEW_CORNER=slow CHECK_ODB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/faults/root_detour.spef \
	  $(OPENROAD) flow/check_final.tcl > $(BUILD)/faults/root_detour.log 2>&1 \
	  || ! grep -q '^fail  clk: mean register insertion delay' $(BUILD)/faults/root_detour.log; \
	then echo "root_detour: not caught"; exit 1; \
	else echo "root_detour: caught"; grep '^fail  clk: mean register insertion delay' $(BUILD)/faults/root_detour.log; fi
	rm $(BUILD)/faults/root_detour.spef
	openroad -python -no_init -exit tests/faults/hold_cells.py $(BUILD)/final.odb $(BUILD)/faults/hold_cells.odb 1000 \
	  > $(BUILD)/faults/hold_cells.log 2>&1 || { tail -5 $(BUILD)/faults/hold_cells.log; exit 1; }
	if TREE_GOALS=1 VIEW_CORNER=slow CHECK_ODB=$(BUILD)/faults/hold_cells.odb CHECK_SPEF=$(BUILD)/views/limpet_wdm_slow.spef \
	  $(OPENROAD) flow/check_final.tcl >> $(BUILD)/faults/hold_cells.log 2>&1 \
	  || ! grep -q '^fail  hold delay cells' $(BUILD)/faults/hold_cells.log; \
	then echo "hold_cells: not caught"; exit 1; \
	else echo "hold_cells: caught"; grep '^fail  hold delay cells' $(BUILD)/faults/hold_cells.log; fi
	rm $(BUILD)/faults/hold_cells.odb
endif

# worst paths at each corner and mode for the run records, from the views' parasitics
PATH_CASES := func:slow func:fast shift:slow shift:fast
paths: $(VIEWS)/$(DESIGN).lef
	for case in $(PATH_CASES); do \
	  PATHS_MODE=$${case%%:*} VIEW_CORNER=$${case##*:} $(OPENROAD) flow/report_paths.tcl > $(LOGS)/paths_$${case/:/_}.log 2>&1 \
	    || { tail -5 $(LOGS)/paths_$${case/:/_}.log; exit 1; }; \
	done
	grep -A0 -E '^(== |Startpoint|Endpoint| +-?[0-9.]+ +slack)' $(BUILD)/paths_*.rpt

# cells and cell area of each class at the checkpoints of the physical stages
CENSUS_STAGES ?= 2_floorplan 9_placed 11_cts 12_cts_repair 14_antennas final
census: $(BUILD)/final.odb
	rm -f $(BUILD)/census.rpt
	for stage in $(CENSUS_STAGES); do \
	  CENSUS_REPORT=$(BUILD)/census.rpt CENSUS_STAGE=$$stage $(OPENROAD) flow/cell_census.tcl > $(LOGS)/census_$$stage.log 2>&1 \
	    || { tail -5 $(LOGS)/census_$$stage.log; exit 1; }; \
	done
	cat $(BUILD)/census.rpt

# ir-drop feed points for sign-off, from the power grid, committed with this generator
power-sources: $(BUILD)/6_pdn.odb
	SOURCES_ODB=$(BUILD)/6_pdn.odb SOURCES_TOML=signoff/$(DESIGN).sources.toml $(OPENROAD) flow/power_sources.tcl

# timing at the slow corner after placement, both modes read
report: $(BUILD)/timing_func.rpt $(BUILD)/timing_shift.rpt
$(STAMPS)/report.hash: FORCE
	$(call stamp,flow/report_timing.tcl $(COMMON) $(FUNC_SDC) $(SHIFT_SDC),)
$(BUILD)/timing_%.rpt: $(STAMPS)/report.hash $(BUILD)/9_placed.odb
	MODE_SDC=constraints/$(DESIGN).$*.sdc $(call TIMED,report_$*) $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/report_$*.log

# floorplan check on the placed database and on the faults planted in copies of it
CHECK_ODB ?= $(BUILD)/9_placed.odb
FLOORPLAN_ODB ?= $(BUILD)/2_floorplan.odb
export FLOORPLAN_ODB
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/check_floorplan.tcl

# the spare cells' fault belongs to check-spares-fault
FAULTS := $(filter-out drop_clusters,$(basename $(notdir $(wildcard tests/faults/*.tcl))))
check-faults: $(BUILD)/9_placed.odb
	@mkdir -p $(BUILD)/faults
	@for fault in $(FAULTS); do \
	  $(OPENROAD) tests/faults/$$fault.tcl > $(BUILD)/faults/$$fault.log 2>&1 \
	    || { echo "$$fault: not planted, see $(BUILD)/faults/$$fault.log"; exit 1; }; \
	  if CHECK_ODB=$(BUILD)/faults/$$fault.odb $(OPENROAD) flow/check_floorplan.tcl >> $(BUILD)/faults/$$fault.log 2>&1; \
	  then echo "$$fault: not caught"; exit 1; \
	  else echo "$$fault: caught"; grep '^fail' $(BUILD)/faults/$$fault.log || true; fi; \
	done

# layout picture of the placed floorplan, committed with the documents
picture: doc/placed.png
doc/placed.png: $(BUILD)/9_placed.odb flow/picture.py
	echo "read_db $(BUILD)/9_placed.odb; write_def $(BUILD)/9_placed.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(BUILD)/9_placed.def $@

# picture of the routed layout, committed with the documents
route-picture: doc/routed.png
doc/routed.png: $(BUILD)/final.gds flow/route_picture.py
	$(PYTHON_EXE) flow/route_picture.py $(BUILD)/final.gds $@

# picture of the routed layout in pale colours with the ungated clock distribution of clk and
# ctrl_clk over it. metal fill stands on its own datatype and is not drawn.
clock-picture: doc/clock.png
doc/clock.png: $(BUILD)/final.gds $(BUILD)/final.odb flow/clock_picture.tcl flow/clock_picture.py flow/layout_view.py
	CLOCK_PICTURE_ODB=$(BUILD)/final.odb CLOCK_PICTURE_SHAPES=$(BUILD)/clock_shapes.txt \
	  $(OPENROAD) flow/clock_picture.tcl 2>&1 | tee $(LOGS)/clock_picture.log
	$(PYTHON_EXE) flow/clock_picture.py $(BUILD)/final.gds $(BUILD)/clock_shapes.txt $@

spare-picture: doc/spares.png
doc/spares.png: $(BUILD)/final.gds $(BUILD)/final.def flow/spare_picture.py flow/layout_view.py
	$(PYTHON_EXE) flow/spare_picture.py $(BUILD)/final.gds $(BUILD)/final.def $@

# sign-off checks that need only the sources
SIGNOFF := signoff run signoff/$(DESIGN).toml -D build=$(BUILD)
SIGNOFF_OUT := build/signoff
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench
# the goals are left to the whole run, because the die-area goal reads the routed database
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# the bench at the other lane count, on a copy of the project with lw_pkg edited
OTHER_BENCH := build/lanes$(OTHER_LANES)_bench
bench-other-lanes:
	rm -rf $(OTHER_BENCH)
	mkdir -p $(OTHER_BENCH)
	cp -r rtl tb signoff doc model constraints design.json $(OTHER_BENCH)/
	sed -i -E 's/(localparam int LANES = )[0-9]+;/\1$(OTHER_LANES);/' $(OTHER_BENCH)/rtl/lw_pkg.sv
	grep -q 'localparam int LANES = $(OTHER_LANES);' $(OTHER_BENCH)/rtl/lw_pkg.sv
	cd $(OTHER_BENCH) && $(SIGNOFF) --only design,bench --out signoff_out

# constraints and placement judged before routing
early: $(BUILD)/9_placed.odb
	$(SIGNOFF) --early $(BUILD)/9_placed.odb --out $(SIGNOFF_OUT)/early

# the eco of release 1.0.1, on the released database in a build folder of its own. a make of
# its own builds there, with the eco database as the final one, so every later target of this
# file serves both.
ECO ?= eco1
ECO_RUN ?= eco-01
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO=$(ECO) RUN=$(ECO_RUN)
eco: gds
	$(ECO_MAKE) gds views

# any later target on the eco's build, for example make eco-power or make eco-check-final
eco-%: eco
	$(ECO_MAKE) $*

# the filled layout of release 1.0.2: the eco's database and its gds with fill, in a build
# folder of its own, made the same way
FILL ?= fill1
FILL_RUN ?= fill-01
FILL_BUILD := build/$(DESIGN)_$(FILL)
FILL_MAKE = $(MAKE) BUILD=$(FILL_BUILD) FILL_BASE=$(ECO_BUILD) RELEASE_BASE=$(BUILD) RUN=$(FILL_RUN)
FILL_SIGNOFF := signoff run signoff/$(DESIGN)_$(FILL).toml -D build=$(FILL_BUILD) -D eco=$(ECO_BUILD) -D base=$(BUILD)
# the flow scripts' platform liberty, which release 1.0 was signed off with
PLATFORM_LIB := $$FLOW_HOME/platforms/ihp-sg13g2/lib
filled: eco
	$(FILL_MAKE) gds views

# any later target on the filled layout's build, for example make filled-power
filled-%: filled
	$(FILL_MAKE) $*

# release 1.1's chain, on which releases 1.2 and 1.3 build: the flow with the clock distribution
# designed from the floorplan, the trim of its clock groups on the routed database, the eco and
# the fill, each in a build folder of its own, with the release's tree and power goals judged
TREE ?= tree1
TREE_RUN ?= reset-02
TREE_BUILD := build/$(DESIGN)_$(TREE)
TREE_TRIM_BUILD := $(TREE_BUILD)_trim
TREE_REPAIR_BUILD := $(TREE_BUILD)_$(ECO)
TREE_ECO_BUILD := $(TREE_BUILD)_eco2
TREE_FILL_BUILD := $(TREE_BUILD)_$(FILL)
TREE_MAKE = $(MAKE) BUILD=$(TREE_BUILD) CLOCK_TREE=clock_distribution RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(TREE_RUN) TREE_GOALS=1
TREE_TRIM_MAKE = $(MAKE) BUILD=$(TREE_TRIM_BUILD) ECO_BASE=$(TREE_BUILD) ECO=trim RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(TREE_RUN) TREE_GOALS=1
# the eco runs twice: its first round times the trim's moves on a fresh extraction, and the
# second times the first round's own repairs, which it could only estimate before routing them
TREE_REPAIR_MAKE = $(MAKE) BUILD=$(TREE_REPAIR_BUILD) ECO_BASE=$(TREE_TRIM_BUILD) ECO=$(ECO) RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(TREE_RUN) TREE_GOALS=1
TREE_ECO_MAKE = $(MAKE) BUILD=$(TREE_ECO_BUILD) ECO_BASE=$(TREE_REPAIR_BUILD) ECO=$(ECO) RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(TREE_RUN) TREE_GOALS=1
TREE_FILL_MAKE = $(MAKE) BUILD=$(TREE_FILL_BUILD) FILL_BASE=$(TREE_ECO_BUILD) RELEASE_BASE=$(TREE_BUILD) \
  RELEASE_SETTINGS=flow/settings_tree.tcl RUN=$(TREE_RUN) TREE_GOALS=1
tree:
	$(TREE_MAKE) gds
	$(TREE_TRIM_MAKE) final
	$(TREE_REPAIR_MAKE) final
	$(TREE_ECO_MAKE) gds views
	$(TREE_FILL_MAKE) gds views

# any target on one of release 1.1's builds, for example make tree-flow-clock-estimate or
# make tree-filled-power
tree-flow-%:
	$(TREE_MAKE) $*
tree-trim-%:
	$(TREE_TRIM_MAKE) $*
tree-repair-%:
	$(TREE_REPAIR_MAKE) $*
tree-eco-%:
	$(TREE_ECO_MAKE) $*
tree-filled-%:
	$(TREE_FILL_MAKE) $*

# spare cells for metal-only ecos, from release 1.2 on, placed into the routed database of
# release 1.1's chain and routed to their tie cells, with the fill on the result
SPARE ?= spare1
SPARE_RUN ?= reset-02
SPARE_BUILD := build/$(DESIGN)_$(SPARE)
SPARE_FILL_BUILD := $(SPARE_BUILD)_$(FILL)
SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) ECO_BASE=$(TREE_ECO_BUILD) ECO=spare RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(SPARE_RUN) TREE_GOALS=1
SPARE_FILL_MAKE = $(MAKE) BUILD=$(SPARE_FILL_BUILD) KEEPOUT_PATHS=1000 FILL_BASE=$(SPARE_BUILD) RELEASE_BASE=$(TREE_BUILD) \
  RELEASE_SETTINGS=flow/settings_tree.tcl RUN=$(SPARE_RUN) TREE_GOALS=1
spare:
	$(TREE_MAKE) gds
	$(TREE_TRIM_MAKE) final
	$(TREE_REPAIR_MAKE) final
	$(TREE_ECO_MAKE) gds views
	$(SPARE_MAKE) gds views
	$(SPARE_FILL_MAKE) gds views

# any target on one of release 1.2's builds, for example make spare-eco-check-spares
spare-eco-%:
	$(SPARE_MAKE) $*
spare-filled-%:
	$(SPARE_FILL_MAKE) $*

# the trial of a metal-only eco on release 1.2's routed database, which is not released: the
# change of tests/cases/trial_ar_take.patch made with spare cells and wires, the fill laid again,
# and its sign-off without the bench, which the changed function fails. the patch applies to the
# rtl of release 1.2, so the trial runs at that release's commit, 1536fd0.
TRIAL ?= trial
TRIAL_RUN ?= trial-01
TRIAL_BUILD := build/$(DESIGN)_$(TRIAL)
TRIAL_FILL_BUILD := $(TRIAL_BUILD)_$(FILL)
TRIAL_MAKE = $(MAKE) BUILD=$(TRIAL_BUILD) ECO_BASE=$(SPARE_BUILD) ECO=metal RELEASE_SETTINGS=flow/settings_tree.tcl \
  RUN=$(TRIAL_RUN) TREE_GOALS=1
TRIAL_FILL_MAKE = $(MAKE) BUILD=$(TRIAL_FILL_BUILD) KEEPOUT_PATHS=1000 FILL_BASE=$(TRIAL_BUILD) RELEASE_BASE=$(TREE_BUILD) \
  RELEASE_SETTINGS=flow/settings_tree.tcl RUN=$(TRIAL_RUN) TREE_GOALS=1
TRIAL_SIGNOFF := signoff run signoff/$(DESIGN)_$(TRIAL).toml -D previous=$(SPARE_FILL_BUILD)
TRIAL_CHECKS := logic,timing,decks,placement,macros,grid,routing,antenna
trial: spare
	$(TRIAL_MAKE) gds views
	$(TRIAL_FILL_MAKE) gds views
trial-eco-%:
	$(TRIAL_MAKE) $*
trial-filled-%:
	$(TRIAL_FILL_MAKE) $*
signoff-trial:
	@mkdir -p $(SIGNOFF_OUT)
	$(TRIAL_SIGNOFF) --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/trial 2>&1 | tee $(SIGNOFF_OUT)/trial.log
	grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/trial.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/trial.log
	$(TRIAL_SIGNOFF) --only gatesim -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/trial_bench 2>&1 | tee $(SIGNOFF_OUT)/trial_bench.log \
	  || true
	grep -q '^FAIL  gatesim' $(SIGNOFF_OUT)/trial_bench.log
	$(PYTHON_EXE) -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["gatesim"]["items"]; \
	  sys.exit(not any(i["name"] == "final/test=latency" and i["status"] == "fail" for i in items))' \
	  $(SIGNOFF_OUT)/trial_bench/report.json

# the tree stage judged with clock wires at their extracted capacitance
clock-estimate: $(BUILD)/11_cts.odb
	for corner in slow fast typ; do \
	  ESTIMATE_CORNER=$$corner ESTIMATE_ODB=$< $(OPENROAD) flow/clock_estimate.tcl 2>&1 | grep -v '^\[INFO'; \
	done | tee $(BUILD)/clock_estimate.rpt

# the current release, 1.3, which make signoff builds and signs off: release 1.2's chain on the
# rtl and constraints of release 1.3. RELEASE=1.1 and RELEASE=1.0.2 select the earlier chains with
# their own builds and configurations, which give the signed-off layouts only at those releases'
# commits. the frozen start is the routed database of release 1.1's chain, which the chain builds
# on the way; release 1.1's is release 1.0.2's eco database, which its flow and eco rebuild beside
# release 1.1's flow.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.0.2)
RELEASE_MAKE = $(FILL_MAKE)
RELEASE_SIGNOFF = $(FILL_SIGNOFF)
RELEASE_DENSITY = $(DENSITY_SIGNOFF)
define release_builds
	$(MAKE) gds
	$(ECO_MAKE) gds views
	$(FILL_MAKE) gds views
endef
else ifeq ($(RELEASE),1.1)
RELEASE_MAKE = $(TREE_FILL_MAKE)
RELEASE_SIGNOFF := signoff run signoff/$(DESIGN)_$(TREE).toml -D build=$(TREE_FILL_BUILD) -D eco=$(TREE_ECO_BUILD) \
  -D base=$(TREE_BUILD) -D previous=$(ECO_BUILD)
RELEASE_DENSITY := signoff run signoff/$(DESIGN)_$(TREE)_density.toml -D build=$(TREE_FILL_BUILD) -D eco=$(TREE_ECO_BUILD) \
  -D base=$(TREE_BUILD) -D previous=$(ECO_BUILD)
define release_builds
	{ $(MAKE) gds > $(SIGNOFF_OUT)/previous_release.log 2>&1 && $(ECO_MAKE) final >> $(SIGNOFF_OUT)/previous_release.log 2>&1; } & \
	previous=$$!; \
	$(TREE_MAKE) gds && $(TREE_TRIM_MAKE) final && $(TREE_REPAIR_MAKE) final && $(TREE_ECO_MAKE) gds views \
	  && $(TREE_FILL_MAKE) gds views; \
	built=$$?; \
	wait $$previous || { echo "make signoff: release 1.0.2's eco database failed, see previous_release.log"; exit 1; }; \
	exit $$built
endef
else
RELEASE_MAKE = $(SPARE_FILL_MAKE)
RELEASE_SIGNOFF := signoff run signoff/$(DESIGN)_$(SPARE).toml -D build=$(SPARE_FILL_BUILD) -D eco=$(SPARE_BUILD) \
  -D base=$(TREE_BUILD) -D previous=$(TREE_ECO_BUILD)
RELEASE_DENSITY := signoff run signoff/$(DESIGN)_$(SPARE)_density.toml -D build=$(SPARE_FILL_BUILD) -D eco=$(SPARE_BUILD) \
  -D base=$(TREE_BUILD) -D previous=$(TREE_ECO_BUILD)
RELEASE_CHECKS := check-spares check-spares-fault
define release_builds
	$(TREE_MAKE) gds
	$(TREE_TRIM_MAKE) final
	$(TREE_REPAIR_MAKE) final
	$(TREE_ECO_MAKE) gds views
	$(SPARE_MAKE) gds views
	$(SPARE_FILL_MAKE) gds views
endef
endif

# the kit's density rules on the filled gds, in a configuration of their own, since they also
# judge topmetal2, which the block leaves to the chip. the run passes when nothing fails but
# the rows of signoff/pending.
DENSITY_SIGNOFF := signoff run signoff/$(DESIGN)_$(FILL)_density.toml -D build=$(FILL_BUILD) -D eco=$(ECO_BUILD) -D base=$(BUILD)
signoff-density:
	@mkdir -p $(SIGNOFF_OUT)
	$(RELEASE_DENSITY) --only drc -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/density 2>&1 | tee $(SIGNOFF_OUT)/density.log
	grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/density.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/density.log

# the kit's extra drc rules, which a release run of a block this size leaves out. over half an
# hour on one core, so outside make signoff.
signoff-extra-rules:
	@mkdir -p $(SIGNOFF_OUT)
	$(RELEASE_SIGNOFF) --only drc -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/extra_rules 2>&1 | tee $(SIGNOFF_OUT)/extra_rules.log
	grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/extra_rules.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/extra_rules.log

# the whole sign-off from a clean checkout: the released design rebuilt to gds, the eco on it,
# the fill on the eco's gds with every view built from the filled layout, the release bars at
# the kit's liberty revision, the timing at the platform's, the density rules, and the
# project's own checks of the filled layout, which run beside the first. every part runs even
# when another fails, and the target fails if any did. the power runs come first, because a
# planted fault of the sign-off run reads their activity.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?= --release
OWN_CHECKS := check-floorplan check-final check-tm2 check-final-faults check-lef-antenna \
  check-scan-description scan-shift reset-x check-netlist-faults power check-power-fault handoff census \
  check-handoff-sdc check-clock-skew compare-views $(RELEASE_CHECKS)
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "make signoff: started $$(date -u '+%Y-%m-%d %H:%M:%S') at commit $$(git rev-parse --short HEAD 2>/dev/null)" \
	  | tee $(SIGNOFF_OUT)/make_signoff.log
	$(release_builds)
	$(RELEASE_MAKE) power > $(SIGNOFF_OUT)/power_first.log 2>&1 || true
	failed=""; \
	( for check in $(OWN_CHECKS); do \
	    $(RELEASE_MAKE) $$check > $(SIGNOFF_OUT)/own_$$check.log 2>&1 && echo "own check $$check: passed" || echo "own check $$check: FAILED"; \
	  done ) > $(SIGNOFF_OUT)/own_checks.log & \
	$(RELEASE_DENSITY) --only drc -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/density > $(SIGNOFF_OUT)/density.log 2>&1 & \
	$(RELEASE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full 2>&1 | tee $(SIGNOFF_OUT)/full.log || true; \
	$(RELEASE_SIGNOFF) -D cell_lib=$(PLATFORM_LIB) --only timing -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/platform 2>&1 \
	  | tee $(SIGNOFF_OUT)/platform.log || true; \
	wait; \
	cat $(SIGNOFF_OUT)/density.log $(SIGNOFF_OUT)/own_checks.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log || failed="$$failed signoff"; \
	{ grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/platform.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/platform.log; } \
	  || failed="$$failed platform-timing"; \
	{ grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_OUT)/density.log && ! grep -q '^FAIL' $(SIGNOFF_OUT)/density.log; } \
	  || failed="$$failed density"; \
	for check in $$(sed -n 's/^own check \(.*\): FAILED$$/\1/p' $(SIGNOFF_OUT)/own_checks.log); do failed="$$failed $$check"; done; \
	test $$(grep -c '^own check ' $(SIGNOFF_OUT)/own_checks.log) -eq $(words $(OWN_CHECKS)) || failed="$$failed own-checks-incomplete"; \
	echo "make signoff: ended $$(date -u '+%Y-%m-%d %H:%M:%S')" | tee -a $(SIGNOFF_OUT)/make_signoff.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" | tee -a $(SIGNOFF_OUT)/make_signoff.log; exit 1; fi; \
	echo "make signoff: the sign-off command and the own checks passed" | tee -a $(SIGNOFF_OUT)/make_signoff.log

# the release sign-off's record of its main figures (runs/signoff.csv), written and committed
# after a change that moves them. a release run compares against it, so it is written in a run
# of its own.
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen
signoff-record:
	$(RELEASE_SIGNOFF) --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/record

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

# continuous integration
ci: model-check function all check-floorplan check-faults early bench-other-lanes

include model/Makefile.inc
include tb/netlist.mk
include flow/power.mk
include flow/views_check.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)
