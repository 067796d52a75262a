# layout from the floorplan to the routed block, its GDS and hand-off views, one script and database a stage
FLOW_DIR ?= build/flow
LAYOUT_NETLIST ?= $(or $(SYNTH_DIR),build/synth)/tse.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
LAYOUT_CONSTRAINT_DIR ?= constraints
LAYOUT_GRADE ?=
LAYOUT_GRADE_FILES ?=
LAYOUT_THREADS ?= 4
export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_SHIFT_SDC LAYOUT_GRADE LAYOUT_THREADS
export LAYOUT_DIR := $(FLOW_DIR)

LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(LAYOUT_GRADE) $(LAYOUT_GRADE_FILES)
LAYOUT_CONSTRAINTS := $(or $(SDC_FILES),$(wildcard constraints/*.sdc constraints/*/*.sdc))
PLACED_DEF := $(FLOW_DIR)/5_global_place.def
PLACED_NETLIST := $(FLOW_DIR)/6_detail_place.v
ROUTED_NETLIST := $(FLOW_DIR)/8_route.v
FINAL_DEF := $(FLOW_DIR)/9_eco.def
FINAL_GDS := $(FLOW_DIR)/tse.gds
HANDOFF_DIR ?= build/handoff
VIEW_CORNERS := ss ff tt
LAYOUT_PICTURE ?= doc/layout.png
UNITS_PICTURE ?= doc/units.png

# one stage: its script, with the log kept and its tail shown on a failure
define run_layout
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_LAYOUT) $(LAYOUT_THREADS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|slots|placement|clocks|routing|eco|electrical|cells|ports|constraints|timing|runtime):' $(FLOW_DIR)/logs/$(1).log || true
endef

.PHONY: floorplan pdn scan slots global-place place cts route eco gds handoff layout-picture units-picture hold-report \
    layout-check layout-clean integration-report

# a stage runs again when the hashes in its stamp change: those of its
# scripts, the settings, the constraints and the stamp of the stage before it
STAMP_DIR := $(FLOW_DIR)/stamps
LAYOUT_INPUTS := $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS)

$(STAMP_DIR)/%.sha: FORCE
	$(call refresh_stamp,$(LAYOUT_TOOL_VERSION))

$(STAMP_DIR)/1_floorplan.sha: flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_INPUTS)
$(STAMP_DIR)/2_pdn.sha: flow/pdn.tcl $(STAMP_DIR)/1_floorplan.sha $(LAYOUT_INPUTS) | $(FLOW_DIR)/1_floorplan.odb
$(STAMP_DIR)/3_scan.sha: flow/scan_swap.tcl $(STAMP_DIR)/2_pdn.sha $(LAYOUT_INPUTS) | $(FLOW_DIR)/2_pdn.odb
$(STAMP_DIR)/4_slots.sha: flow/place_slots.tcl $(STAMP_DIR)/3_scan.sha $(LAYOUT_INPUTS) | $(FLOW_DIR)/3_scan.odb
$(STAMP_DIR)/5_global_place.sha: flow/global_place.tcl $(STAMP_DIR)/4_slots.sha $(LAYOUT_INPUTS) | $(FLOW_DIR)/4_slots.odb
$(STAMP_DIR)/6_detail_place.sha: flow/detail_place.tcl flow/slot_report.tcl $(STAMP_DIR)/5_global_place.sha $(LAYOUT_INPUTS) \
    | $(FLOW_DIR)/5_global_place.odb

$(STAMP_DIR)/7_cts.sha: flow/cts.tcl flow/scan_order.tcl flow/stage_report.tcl $(STAMP_DIR)/6_detail_place.sha $(LAYOUT_INPUTS) \
    | $(FLOW_DIR)/6_detail_place.odb
$(STAMP_DIR)/8_route.sha: flow/route.tcl flow/stage_report.tcl flow/slot_report.tcl $(STAMP_DIR)/7_cts.sha $(LAYOUT_INPUTS) \
    | $(FLOW_DIR)/7_cts.odb
$(STAMP_DIR)/9_eco.sha: flow/eco.tcl flow/stage_report.tcl flow/slot_report.tcl $(STAMP_DIR)/8_route.sha $(LAYOUT_INPUTS) \
    | $(FLOW_DIR)/8_route.odb
$(STAMP_DIR)/gds.sha: flow/gds.py $(STAMP_DIR)/9_eco.sha | $(FINAL_DEF)
$(STAMP_DIR)/views.sha: flow/timing_view.tcl flow/abstract.tcl $(STAMP_DIR)/9_eco.sha $(LAYOUT_INPUTS) | $(FLOW_DIR)/9_eco.odb

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha
	$(call run_layout,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.sha
	$(call run_layout,pdn)

$(FLOW_DIR)/3_scan.odb: $(STAMP_DIR)/3_scan.sha
	$(call run_layout,scan_swap)

$(FLOW_DIR)/4_slots.odb $(FLOW_DIR)/slots.tsv &: $(STAMP_DIR)/4_slots.sha
	$(call run_layout,place_slots)

$(FLOW_DIR)/5_global_place.odb $(FLOW_DIR)/5_global_place.def &: $(STAMP_DIR)/5_global_place.sha
	$(call run_layout,global_place)

$(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/6_detail_place.def $(PLACED_NETLIST) &: $(STAMP_DIR)/6_detail_place.sha
	$(call run_layout,detail_place)

$(FLOW_DIR)/7_cts.odb: $(STAMP_DIR)/7_cts.sha
	$(call run_layout,cts)

$(FLOW_DIR)/8_route.odb $(FLOW_DIR)/8_route.def $(ROUTED_NETLIST) &: $(STAMP_DIR)/8_route.sha
	$(call run_layout,route)

$(FLOW_DIR)/9_eco.odb $(FINAL_DEF) $(FLOW_DIR)/9_eco.v $(FLOW_DIR)/9_eco.spef $(FLOW_DIR)/9_eco_func.sdc \
    $(FLOW_DIR)/9_eco_shift.sdc $(FLOW_DIR)/reports/9_eco_slots.tsv &: $(STAMP_DIR)/9_eco.sha
	$(call run_layout,eco)

# the cells' layouts merged into the routed DEF, with the platform's layer map
$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	GDS_DEF=$(FINAL_DEF) GDS_OUT=$@ $(STREAM_GDS) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/logs/gds.log

# hand-off views from the final stage, with timing views and parasitics one
# corner a session, the timing views from an SDC without the driving cell, and
# the manifest last
HANDOFF_COPIES := tse.odb tse.def tse.gds tse_overlap.lef tse.v tse_func.sdc tse_shift.sdc tse_slots.tsv
HANDOFF_VIEWS := $(HANDOFF_COPIES) tse.lef $(VIEW_CORNERS:%=tse_%.lib) $(VIEW_CORNERS:%=tse_%.spef)

$(HANDOFF_DIR)/constraints/func.sdc: $(STAMP_DIR)/views.sha
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(LAYOUT_CONSTRAINT_DIR)/. $(@D)/
	sed -i '/set_driving_cell/d' $(@D)/func/electrical.sdc

$(HANDOFF_DIR)/tse.lef: $(STAMP_DIR)/views.sha
	@mkdir -p $(@D)
	LAYOUT_LEF=$@ $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/abstract.tcl > $(FLOW_DIR)/logs/abstract.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/abstract.log; exit 1; }
	@grep '^views:' $(FLOW_DIR)/logs/abstract.log

$(VIEW_CORNERS:%=$(HANDOFF_DIR)/tse_%.lib): $(HANDOFF_DIR)/tse_%.lib: $(HANDOFF_DIR)/constraints/func.sdc
	LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_VIEW=$@ LAYOUT_VIEW_SDC=$< \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/timing_view.tcl > $(FLOW_DIR)/logs/view_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/view_$*.log; exit 1; }
	@grep '^views:' $(FLOW_DIR)/logs/view_$*.log

$(VIEW_CORNERS:%=$(HANDOFF_DIR)/tse_%.spef): $(HANDOFF_DIR)/tse_%.spef: $(STAMP_DIR)/views.sha flow/parasitics.tcl
	@mkdir -p $(@D)
	LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_SPEF=$@ \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/parasitics.tcl > $(FLOW_DIR)/logs/spef_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/spef_$*.log; exit 1; }
	@grep '^views:' $(FLOW_DIR)/logs/spef_$*.log

$(HANDOFF_DIR)/tse.odb: $(FLOW_DIR)/9_eco.odb
$(HANDOFF_DIR)/tse.def: $(FINAL_DEF)
$(HANDOFF_DIR)/tse.gds: $(FINAL_GDS)
$(HANDOFF_DIR)/tse_overlap.lef: flow/overlap.lef
$(HANDOFF_DIR)/tse.v: $(FLOW_DIR)/9_eco.v
$(HANDOFF_DIR)/tse_func.sdc: $(FLOW_DIR)/9_eco_func.sdc
$(HANDOFF_DIR)/tse_shift.sdc: $(FLOW_DIR)/9_eco_shift.sdc
$(HANDOFF_DIR)/tse_slots.tsv: $(FLOW_DIR)/reports/9_eco_slots.tsv
$(HANDOFF_COPIES:%=$(HANDOFF_DIR)/%):
	@mkdir -p $(@D)
	cp $< $@

# the manifest lists the views and the constraints copy with size and SHA-256
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%) $(HANDOFF_DIR)/constraints/func.sdc
	cd $(@D) && { \
	  echo "# generated by make handoff from $(FLOW_DIR)/9_eco; file, bytes, SHA-256"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(HANDOFF_VIEWS) $$(find constraints -type f | LC_ALL=C sort); do \
	    printf '%s\t%s\t%s\n' $$file $$(($$(wc -c < $$file))) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(@F).new && mv $(@F).new $(@F)
	@echo "views: manifest of $$(($$(wc -l < $@) - 2)) files in $@"

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
slots: $(FLOW_DIR)/4_slots.odb
global-place: $(FLOW_DIR)/5_global_place.odb
place: $(FLOW_DIR)/6_detail_place.odb
cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
gds: $(FINAL_GDS)
handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# the picture needs a viewer that reads DEF and saves images without a display
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl flow/settings.tcl
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER names no viewer))
	LAYOUT_PICTURE_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

layout-picture: $(LAYOUT_PICTURE)

# hold buffers by class at a stage, the final one unless HOLD_STAGE names another
HOLD_STAGE ?= 9_eco
hold-report: $(FLOW_DIR)/$(HOLD_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports
	LAYOUT_HOLD_STAGE=$(HOLD_STAGE) $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/hold_report.tcl > $(FLOW_DIR)/logs/hold_$(HOLD_STAGE).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/hold_$(HOLD_STAGE).log; exit 1; }
	@grep '^hold:' $(FLOW_DIR)/logs/hold_$(HOLD_STAGE).log

# figures for the integration notes, one session a corner, since with
# several corners loaded the fast scenes take slow delays. The latency is read
# from the bench's log, so the bench runs first.
INTEGRATION_REPORT := $(FLOW_DIR)/reports/integration.txt
INTEGRATION_CORNERS := tt ss ff

$(INTEGRATION_REPORT): flow/integration_report.tcl $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco.spef $(FLOW_DIR)/scan_chains.tsv \
    runs/signoff.csv $(LAYOUT_COMMON) | bench
	@rm -f $@ $(INTEGRATION_CORNERS:%=$(FLOW_DIR)/reports/integration_%.txt)
	@for corner in $(INTEGRATION_CORNERS); do \
	  log=$(FLOW_DIR)/logs/integration_$$corner.log; \
	  LAYOUT_CORNER=$$corner INTEGRATION_PART=$(FLOW_DIR)/reports/integration_$$corner.txt \
	    $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/integration_report.tcl > $$log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; echo "FAIL: integration report at $$corner, log in $$log"; exit 1; }; \
	done
	@for corner in $(INTEGRATION_CORNERS); do echo "# $$corner"; cat $(FLOW_DIR)/reports/integration_$$corner.txt; done > $@
	@echo "integration: $$(wc -l < $@) lines in $@"

integration-report: $(INTEGRATION_REPORT)

# the placed cells coloured by unit; the viewer highlights only with its
# window open, and a script error would leave that window waiting, so the
# session runs offscreen under a time limit
$(UNITS_PICTURE): $(FINAL_DEF) flow/units_picture.tcl flow/settings.tcl
	$(if $(LAYOUT_VIEWER),,$(error LAYOUT_VIEWER names no viewer))
	UNITS_DEF=$< UNITS_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen timeout 900 $(LAYOUT_VIEWER) -gui -no_splash flow/units_picture.tcl > $(FLOW_DIR)/logs/units_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/units_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep '^units:' $(FLOW_DIR)/logs/units_picture.log

units-picture: $(UNITS_PICTURE)

# the placed design against the floorplan and scan targets
$(FLOW_DIR)/check_floorplan.pass: $(FLOW_DIR)/6_detail_place.def scripts/check_floorplan.tcl flow/settings.tcl
	@rm -f $@
	LAYOUT_CHECK_DEF=$< $(RUN_LAYOUT) $(LAYOUT_THREADS) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1 || { grep -E '^(FAIL|info)' $(FLOW_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(pass|FAIL|checks)' $(FLOW_DIR)/logs/check_floorplan.log
	@touch $@

layout-check: $(FLOW_DIR)/check_floorplan.pass

layout-clean:
	rm -rf $(FLOW_DIR)/[1-9]_* $(FINAL_GDS) $(STAMP_DIR) $(HANDOFF_DIR) $(FLOW_DIR)/slots.tsv $(FLOW_DIR)/scan_chains.tsv $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(FLOW_DIR)/check_floorplan.pass
