# release 1.2: the 1.1 and 1.2 patches in a copy, its synthesis, and the
# metal-only change on the routed block of release 1.1
ECO12_DIR := build/eco-1.2
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := $(wildcard eco/1.2/rtl.patch eco/1.2/model.patch eco/1.2/bench.patch)
ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_FILE_LIST := $(ECO12_SRC)/rtl/files.f

include eco/1.2/bench.mk

.PHONY: eco-1.2-source eco-1.2-synth eco-1.2-bench eco-1.2-layout

$(ECO12_DIR)/source.sha: $(ECO_PATCHES) $(ECO12_PATCHES) eco/eco.mk eco/1.2/eco.mk eco/relocate.py $(RTL_FILES) \
    $(FILE_LIST) design.json $(wildcard tb/*.sv model/*.py tests/cases/*) FORCE
	$(call refresh_stamp,true)

$(ECO12_FILE_LIST): $(ECO12_DIR)/source.sha
	rm -rf $(ECO12_SRC) && mkdir -p $(ECO12_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO12_SRC)/
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO12_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO12_SRC)
	@echo "eco: $(ECO12_SRC) patched with $(ECO_PATCHES) $(ECO12_PATCHES)"

eco-1.2-source: $(ECO12_FILE_LIST)

$(ECO12_SYNTH_DIR)/inputs.sha: $(ECO12_FILE_LIST) $(SDC_FILES) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(ECO12_SRC)/rtl/*.sv; $(SYNTH_TOOL_VERSION))

$(ECO12_SYNTH_DIR)/tse.v: $(ECO12_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(ECO12_FILE_LIST) constraints/func.sdc $(ECO12_SYNTH_DIR) > $(ECO12_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO12_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(ECO12_SYNTH_DIR)/cells.txt

eco-1.2-synth: $(ECO12_SYNTH_DIR)/tse.v

eco-1.2-bench: $(ECO12_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO12_SRC)/design.json CI_DIR=$(ECO12_DIR)/ci

# the patch on the final database of release 1.1
ECO12_FLOW_DIR := $(ECO12_DIR)/flow
ECO12_STAMP_DIR := $(ECO12_FLOW_DIR)/stamps
ECO12_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*)

$(ECO12_STAMP_DIR)/metal.sha: eco/1.2/metal.tcl eco/1.2/settings.tcl eco/1.2/patch.py eco/cone.py $(ECO12_SYNTH_DIR)/tse.v \
    flow/stage_report.tcl flow/slot_report.tcl $(ECO_STAMP_DIR)/eco.sha $(LAYOUT_INPUTS) FORCE | $(ECO_FLOW_DIR)/9_eco.odb
	$(call refresh_stamp,$(LAYOUT_TOOL_VERSION))

$(ECO12_FLOW_DIR)/9_eco.odb $(ECO12_FLOW_DIR)/9_eco.def $(ECO12_FLOW_DIR)/9_eco.v $(ECO12_FLOW_DIR)/9_eco.spef \
    $(ECO12_FLOW_DIR)/9_eco_func.sdc $(ECO12_FLOW_DIR)/9_eco_shift.sdc $(ECO12_FLOW_DIR)/reports/9_eco_slots.tsv &: $(ECO12_STAMP_DIR)/metal.sha
	@mkdir -p $(ECO12_FLOW_DIR)/logs
	METAL_START_DIR=$(ECO_FLOW_DIR) METAL_FLOW_DIR=$(ECO12_FLOW_DIR) METAL_NETLIST=$(ECO12_SYNTH_DIR)/tse.v \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) eco/1.2/metal.tcl > $(ECO12_FLOW_DIR)/logs/metal.log 2>&1 \
	  || { tail -40 $(ECO12_FLOW_DIR)/logs/metal.log; exit 1; }
	@grep -E '^(eco|patch|routing|timing|slots|electrical|cells|runtime):' $(ECO12_FLOW_DIR)/logs/metal.log

eco-1.2-layout: $(ECO12_FLOW_DIR)/9_eco.odb

# its GDS and hand-off views, from the scripts of release 1.0 run on the
# change's folder
ECO12_GDS := $(ECO12_FLOW_DIR)/tse.gds
ECO12_HANDOFF_DIR := $(ECO12_DIR)/handoff
ECO12_HANDOFF_VIEWS := $(HANDOFF_VIEWS)

$(ECO12_GDS): $(ECO12_FLOW_DIR)/9_eco.def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ $(STREAM_GDS) flow/gds.py > $(ECO12_FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO12_FLOW_DIR)/logs/gds.log

$(ECO12_HANDOFF_DIR)/constraints/func.sdc: $(ECO12_FLOW_DIR)/9_eco.odb $(LAYOUT_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D) && cp -r constraints/. $(@D)/
	sed -i '/set_driving_cell/d' $(@D)/func/electrical.sdc

$(ECO12_HANDOFF_DIR)/tse.lef: $(ECO12_FLOW_DIR)/9_eco.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO12_FLOW_DIR) LAYOUT_LEF=$@ $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/abstract.tcl > $(ECO12_FLOW_DIR)/logs/abstract.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/abstract.log; exit 1; }
	@grep '^views:' $(ECO12_FLOW_DIR)/logs/abstract.log

$(VIEW_CORNERS:%=$(ECO12_HANDOFF_DIR)/tse_%.lib): $(ECO12_HANDOFF_DIR)/tse_%.lib: $(ECO12_HANDOFF_DIR)/constraints/func.sdc flow/timing_view.tcl $(ECO12_FLOW_DIR)/9_eco.spef
	LAYOUT_DIR=$(ECO12_FLOW_DIR) LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_VIEW=$@ LAYOUT_VIEW_SDC=$< \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/timing_view.tcl > $(ECO12_FLOW_DIR)/logs/view_$*.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/view_$*.log; exit 1; }
	@grep '^views:' $(ECO12_FLOW_DIR)/logs/view_$*.log

$(VIEW_CORNERS:%=$(ECO12_HANDOFF_DIR)/tse_%.spef): $(ECO12_HANDOFF_DIR)/tse_%.spef: $(ECO12_FLOW_DIR)/9_eco.odb flow/parasitics.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO12_FLOW_DIR) LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_SPEF=$@ \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/parasitics.tcl > $(ECO12_FLOW_DIR)/logs/spef_$*.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/spef_$*.log; exit 1; }
	@grep '^views:' $(ECO12_FLOW_DIR)/logs/spef_$*.log

$(ECO12_HANDOFF_DIR)/tse.odb: $(ECO12_FLOW_DIR)/9_eco.odb
$(ECO12_HANDOFF_DIR)/tse.def: $(ECO12_FLOW_DIR)/9_eco.def
$(ECO12_HANDOFF_DIR)/tse.gds: $(ECO12_GDS)
$(ECO12_HANDOFF_DIR)/tse_overlap.lef: flow/overlap.lef
$(ECO12_HANDOFF_DIR)/tse.v: $(ECO12_FLOW_DIR)/9_eco.v
$(ECO12_HANDOFF_DIR)/tse_func.sdc: $(ECO12_FLOW_DIR)/9_eco_func.sdc
$(ECO12_HANDOFF_DIR)/tse_shift.sdc: $(ECO12_FLOW_DIR)/9_eco_shift.sdc
$(ECO12_HANDOFF_DIR)/tse_slots.tsv: $(ECO12_FLOW_DIR)/reports/9_eco_slots.tsv
$(HANDOFF_COPIES:%=$(ECO12_HANDOFF_DIR)/%):
	@mkdir -p $(@D)
	cp $< $@

$(ECO12_HANDOFF_DIR)/MANIFEST.tsv: $(ECO12_HANDOFF_VIEWS:%=$(ECO12_HANDOFF_DIR)/%) $(ECO12_HANDOFF_DIR)/constraints/func.sdc
	cd $(@D) && { \
	  echo "# generated by make eco-1.2-handoff from $(ECO12_FLOW_DIR)/9_eco; file, bytes, SHA-256"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(ECO12_HANDOFF_VIEWS) $$(find constraints -type f | LC_ALL=C sort); do \
	    printf '%s\t%s\t%s\n' $$file $$(($$(wc -c < $$file))) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(@F).new && mv $(@F).new $(@F)
	@echo "views: manifest of $$(($$(wc -l < $@) - 2)) files in $@"

.PHONY: eco-1.2-gds eco-1.2-handoff own-checks-1.2 signoff-1.2 release-1.2 eco-1.2-pictures eco-1.2-hold-report eco-1.2-integration-report

eco-1.2-gds: $(ECO12_GDS)
eco-1.2-handoff: $(ECO12_HANDOFF_DIR)/MANIFEST.tsv

# the own checks on the change's database, netlist, RTL and views
ECO12_RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' $(ECO12_FILE_LIST) 2>/dev/null)
ECO12_HANDOFF_VARS = HANDOFF_ODB=$(ECO12_HANDOFF_DIR)/tse.odb HANDOFF_DEF=$(ECO12_HANDOFF_DIR)/tse.def \
  HANDOFF_GDS=$(ECO12_HANDOFF_DIR)/tse.gds HANDOFF_LEF=$(ECO12_HANDOFF_DIR)/tse.lef HANDOFF_OVERLAP=$(ECO12_HANDOFF_DIR)/tse_overlap.lef \
  HANDOFF_LIBERTY="$(VIEW_CORNERS:%=$(ECO12_HANDOFF_DIR)/tse_%.lib)" HANDOFF_NETLIST=$(ECO12_HANDOFF_DIR)/tse.v \
  HANDOFF_SDC="$(ECO12_HANDOFF_DIR)/tse_func.sdc $(ECO12_HANDOFF_DIR)/tse_shift.sdc" \
  HANDOFF_SPEF="$(VIEW_CORNERS:%=$(ECO12_HANDOFF_DIR)/tse_%.spef)" HANDOFF_SLOTS=$(ECO12_HANDOFF_DIR)/tse_slots.tsv \
  HANDOFF_MANIFEST=$(ECO12_HANDOFF_DIR)/MANIFEST.tsv

own-checks-1.2: $(ECO12_FILE_LIST)
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO12_FLOW_DIR)/9_eco.v CHECK_DB=$(ECO12_FLOW_DIR)/9_eco.odb \
	  SLOT_DBS=$(ECO12_FLOW_DIR)/9_eco.odb CHECK_DIR=$(ECO12_DIR)/checks CHECK_RTL="$(ECO12_RTL_FILES)" \
	  CHECK_FILE_LIST=$(ECO12_FILE_LIST) CHECK_STAGES=$(ECO12_SYNTH_DIR)/stages $(ECO12_HANDOFF_VARS)
	$(MAKE) --no-print-directory check-base-layers-1.2

# the change is metal-only: every base layer of the two streams must be equal
.PHONY: check-base-layers-1.2

check-base-layers-1.2: $(ECO_GDS) $(ECO12_GDS)
	@mkdir -p $(ECO12_DIR)/checks
	python3 scripts/gds_layers.py $(ECO_GDS) $(ECO12_GDS) --threads 4 > $(ECO12_DIR)/checks/layers.tsv 2>&1 \
	  || { cat $(ECO12_DIR)/checks/layers.tsv; echo "FAIL: base layers of $(ECO12_GDS) against $(ECO_GDS)"; exit 1; }
	@awk -F'\t' '$$6 != "equal"' $(ECO12_DIR)/checks/layers.tsv

# the sign-off of release 1.2, and its release bars, then the own checks
ECO12_SIGNOFF := signoff run signoff/tse-1.2.toml -j 4

signoff-1.2: eco-1.2-layout eco-1.2-gds eco-1.2-handoff eco-1.2-synth
	$(ECO12_SIGNOFF) --out build/signoff/tse-1.2
	$(MAKE) own-checks-1.2

release-1.2: eco-1.2-layout eco-1.2-gds eco-1.2-handoff eco-1.2-synth
	$(ECO12_SIGNOFF) --release --out build/signoff/release-1.2
	$(MAKE) own-checks-1.2

# pictures of the changed layout, the units with the spare groups marked
ECO12_LAYOUT_PICTURE := doc/layout-1.2.png
ECO12_UNITS_PICTURE := doc/units-1.2.png

$(ECO12_LAYOUT_PICTURE): $(ECO12_FLOW_DIR)/9_eco.def flow/picture.tcl flow/settings.tcl
	LAYOUT_PICTURE_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -exit flow/picture.tcl > $(ECO12_FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/picture.log; exit 1; }

$(ECO12_UNITS_PICTURE): $(ECO12_FLOW_DIR)/9_eco.def flow/units_picture.tcl flow/settings.tcl
	UNITS_DEF=$< UNITS_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen timeout 900 $(LAYOUT_VIEWER) -gui -no_splash flow/units_picture.tcl > $(ECO12_FLOW_DIR)/logs/units_picture.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/units_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep '^units:' $(ECO12_FLOW_DIR)/logs/units_picture.log

eco-1.2-pictures: $(ECO12_LAYOUT_PICTURE) $(ECO12_UNITS_PICTURE)

# hold buffers by class and the integration figures, on the change's database
eco-1.2-hold-report: $(ECO12_FLOW_DIR)/9_eco.odb
	LAYOUT_DIR=$(ECO12_FLOW_DIR) LAYOUT_HOLD_STAGE=9_eco $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/hold_report.tcl > $(ECO12_FLOW_DIR)/logs/hold_9_eco.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/logs/hold_9_eco.log; exit 1; }
	@grep '^hold:' $(ECO12_FLOW_DIR)/logs/hold_9_eco.log

ECO12_INTEGRATION_REPORT := $(ECO12_FLOW_DIR)/reports/integration.txt

$(ECO12_INTEGRATION_REPORT): flow/integration_report.tcl $(ECO12_FLOW_DIR)/9_eco.odb $(ECO12_FLOW_DIR)/9_eco.spef runs/signoff.csv \
    $(LAYOUT_COMMON) | eco-1.2-bench
	@rm -f $@
	@for corner in $(INTEGRATION_CORNERS); do \
	  log=$(ECO12_FLOW_DIR)/logs/integration_$$corner.log; \
	  LAYOUT_DIR=$(ECO12_FLOW_DIR) LAYOUT_CORNER=$$corner INTEGRATION_PART=$(ECO12_FLOW_DIR)/reports/integration_$$corner.txt \
	    INTEGRATION_BENCH_LOG=$(ECO12_DIR)/ci/bench/test=latency.log $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/integration_report.tcl > $$log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; echo "FAIL: integration report at $$corner, log in $$log"; exit 1; }; \
	done
	@for corner in $(INTEGRATION_CORNERS); do echo "# $$corner"; cat $(ECO12_FLOW_DIR)/reports/integration_$$corner.txt; done > $@
	@echo "integration: $$(wc -l < $@) lines in $@"

eco-1.2-integration-report: $(ECO12_INTEGRATION_REPORT)
