# release 1.1: the patched RTL, model and bench in a copy, its synthesis, and
# the functional change on the routed block of release 1.0
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl tb model tests/cases design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FILE_LIST := $(ECO_SRC)/rtl/files.f

.PHONY: eco-source eco-synth eco-bench eco-layout

# the copy, rebuilt whenever a patch or a copied file changes
$(ECO_DIR)/source.sha: $(ECO_PATCHES) eco/eco.mk eco/relocate.py $(RTL_FILES) $(FILE_LIST) design.json \
    $(wildcard tb/*.sv model/*.py) FORCE
	$(call refresh_stamp,true)

$(ECO_FILE_LIST): $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO_SRC)
	@echo "eco: $(ECO_SRC) patched with $(ECO_PATCHES)"

eco-source: $(ECO_FILE_LIST)

# synthesis of the patched RTL with the script and constraints of release 1.0
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_FILE_LIST) $(SDC_FILES) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(ECO_SRC)/rtl/*.sv; $(SYNTH_TOOL_VERSION))

$(ECO_SYNTH_DIR)/tse.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(ECO_FILE_LIST) constraints/func.sdc $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH_DIR)/tse.v

# every bench run of the patched design description
eco-bench: $(ECO_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_SRC)/design.json CI_DIR=$(ECO_DIR)/ci

# the changed registers' cones, from the patched netlist
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAMP_DIR := $(ECO_FLOW_DIR)/stamps
ECO_REGISTERS := u_ring_core.error_count[*]
CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

$(ECO_FLOW_DIR)/cone.tcl: $(ECO_SYNTH_DIR)/tse.v eco/cone.py eco/eco.mk
	@mkdir -p $(@D)
	python3 eco/cone.py $< $@ --lef $(CELL_LEFS) --registers '$(ECO_REGISTERS)'

# the change on the final database of release 1.0
$(ECO_STAMP_DIR)/eco.sha: eco/functional.tcl eco/settings.tcl $(ECO_FLOW_DIR)/cone.tcl flow/stage_report.tcl \
    flow/slot_report.tcl $(STAMP_DIR)/9_eco.sha $(LAYOUT_INPUTS) FORCE | $(FLOW_DIR)/9_eco.odb
	$(call refresh_stamp,$(LAYOUT_TOOL_VERSION))

$(ECO_FLOW_DIR)/9_eco.odb $(ECO_FLOW_DIR)/9_eco.def $(ECO_FLOW_DIR)/9_eco.v $(ECO_FLOW_DIR)/9_eco.spef \
    $(ECO_FLOW_DIR)/9_eco_func.sdc $(ECO_FLOW_DIR)/9_eco_shift.sdc $(ECO_FLOW_DIR)/reports/9_eco_slots.tsv &: $(ECO_STAMP_DIR)/eco.sha
	@mkdir -p $(ECO_FLOW_DIR)/logs
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $(RUN_LAYOUT) $(LAYOUT_THREADS) eco/functional.tcl > $(ECO_FLOW_DIR)/logs/functional.log 2>&1 \
	  || { tail -40 $(ECO_FLOW_DIR)/logs/functional.log; exit 1; }
	@grep -E '^(eco|routing|timing|slots|electrical|cells|runtime):' $(ECO_FLOW_DIR)/logs/functional.log

eco-layout: $(ECO_FLOW_DIR)/9_eco.odb

# its GDS and hand-off views, from the scripts of release 1.0 run on the
# change's folder
ECO_GDS := $(ECO_FLOW_DIR)/tse.gds
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_HANDOFF_VIEWS := $(HANDOFF_VIEWS)

$(ECO_GDS): $(ECO_FLOW_DIR)/9_eco.def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ $(STREAM_GDS) flow/gds.py > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_FLOW_DIR)/logs/gds.log

$(ECO_HANDOFF_DIR)/constraints/func.sdc: $(ECO_FLOW_DIR)/9_eco.odb $(LAYOUT_CONSTRAINTS)
	rm -rf $(@D) && mkdir -p $(@D) && cp -r constraints/. $(@D)/
	sed -i '/set_driving_cell/d' $(@D)/func/electrical.sdc

$(ECO_HANDOFF_DIR)/tse.lef: $(ECO_FLOW_DIR)/9_eco.odb flow/abstract.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_FLOW_DIR) LAYOUT_LEF=$@ $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/abstract.tcl > $(ECO_FLOW_DIR)/logs/abstract.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/abstract.log; exit 1; }
	@grep '^views:' $(ECO_FLOW_DIR)/logs/abstract.log

$(VIEW_CORNERS:%=$(ECO_HANDOFF_DIR)/tse_%.lib): $(ECO_HANDOFF_DIR)/tse_%.lib: $(ECO_HANDOFF_DIR)/constraints/func.sdc flow/timing_view.tcl $(ECO_FLOW_DIR)/9_eco.spef
	LAYOUT_DIR=$(ECO_FLOW_DIR) LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_VIEW=$@ LAYOUT_VIEW_SDC=$< \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/timing_view.tcl > $(ECO_FLOW_DIR)/logs/view_$*.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/view_$*.log; exit 1; }
	@grep '^views:' $(ECO_FLOW_DIR)/logs/view_$*.log

$(VIEW_CORNERS:%=$(ECO_HANDOFF_DIR)/tse_%.spef): $(ECO_HANDOFF_DIR)/tse_%.spef: $(ECO_FLOW_DIR)/9_eco.odb flow/parasitics.tcl
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO_FLOW_DIR) LAYOUT_CORNER=$(shell echo $* | tr a-z A-Z) LAYOUT_SPEF=$@ \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/parasitics.tcl > $(ECO_FLOW_DIR)/logs/spef_$*.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/spef_$*.log; exit 1; }
	@grep '^views:' $(ECO_FLOW_DIR)/logs/spef_$*.log

$(ECO_HANDOFF_DIR)/tse.odb: $(ECO_FLOW_DIR)/9_eco.odb
$(ECO_HANDOFF_DIR)/tse.def: $(ECO_FLOW_DIR)/9_eco.def
$(ECO_HANDOFF_DIR)/tse.gds: $(ECO_GDS)
$(ECO_HANDOFF_DIR)/tse_overlap.lef: flow/overlap.lef
$(ECO_HANDOFF_DIR)/tse.v: $(ECO_FLOW_DIR)/9_eco.v
$(ECO_HANDOFF_DIR)/tse_func.sdc: $(ECO_FLOW_DIR)/9_eco_func.sdc
$(ECO_HANDOFF_DIR)/tse_shift.sdc: $(ECO_FLOW_DIR)/9_eco_shift.sdc
$(ECO_HANDOFF_DIR)/tse_slots.tsv: $(ECO_FLOW_DIR)/reports/9_eco_slots.tsv
$(HANDOFF_COPIES:%=$(ECO_HANDOFF_DIR)/%):
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/MANIFEST.tsv: $(ECO_HANDOFF_VIEWS:%=$(ECO_HANDOFF_DIR)/%) $(ECO_HANDOFF_DIR)/constraints/func.sdc
	cd $(@D) && { \
	  echo "# generated by make eco-handoff from $(ECO_FLOW_DIR)/9_eco; file, bytes, SHA-256"; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(ECO_HANDOFF_VIEWS) $$(find constraints -type f | LC_ALL=C sort); do \
	    printf '%s\t%s\t%s\n' $$file $$(($$(wc -c < $$file))) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; } > $(@F).new && mv $(@F).new $(@F)
	@echo "views: manifest of $$(($$(wc -l < $@) - 2)) files in $@"

.PHONY: eco-gds eco-handoff own-checks-1.1 signoff-1.1 release-1.1 eco-pictures eco-hold-report eco-integration-report

eco-gds: $(ECO_GDS)
eco-handoff: $(ECO_HANDOFF_DIR)/MANIFEST.tsv

# the own checks on the change's database, netlist, RTL and views
ECO_RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' $(ECO_FILE_LIST) 2>/dev/null)
ECO_HANDOFF_VARS = HANDOFF_ODB=$(ECO_HANDOFF_DIR)/tse.odb HANDOFF_DEF=$(ECO_HANDOFF_DIR)/tse.def \
  HANDOFF_GDS=$(ECO_HANDOFF_DIR)/tse.gds HANDOFF_LEF=$(ECO_HANDOFF_DIR)/tse.lef HANDOFF_OVERLAP=$(ECO_HANDOFF_DIR)/tse_overlap.lef \
  HANDOFF_LIBERTY="$(VIEW_CORNERS:%=$(ECO_HANDOFF_DIR)/tse_%.lib)" HANDOFF_NETLIST=$(ECO_HANDOFF_DIR)/tse.v \
  HANDOFF_SDC="$(ECO_HANDOFF_DIR)/tse_func.sdc $(ECO_HANDOFF_DIR)/tse_shift.sdc" \
  HANDOFF_SPEF="$(VIEW_CORNERS:%=$(ECO_HANDOFF_DIR)/tse_%.spef)" HANDOFF_SLOTS=$(ECO_HANDOFF_DIR)/tse_slots.tsv \
  HANDOFF_MANIFEST=$(ECO_HANDOFF_DIR)/MANIFEST.tsv

own-checks-1.1: $(ECO_FILE_LIST)
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_FLOW_DIR)/9_eco.v CHECK_DB=$(ECO_FLOW_DIR)/9_eco.odb \
	  SLOT_DBS=$(ECO_FLOW_DIR)/9_eco.odb CHECK_DIR=$(ECO_DIR)/checks CHECK_RTL="$(ECO_RTL_FILES)" \
	  CHECK_FILE_LIST=$(ECO_FILE_LIST) CHECK_STAGES=$(ECO_SYNTH_DIR)/stages $(ECO_HANDOFF_VARS)

# the sign-off of release 1.1, and its release bars, then the own checks
ECO_SIGNOFF := signoff run signoff/tse-1.1.toml -j 4

signoff-1.1: eco-layout eco-gds eco-handoff eco-synth
	$(ECO_SIGNOFF) --out build/signoff/tse-1.1
	$(MAKE) own-checks-1.1

release-1.1: eco-layout eco-gds eco-handoff eco-synth
	$(ECO_SIGNOFF) --release --out build/signoff/release-1.1
	$(MAKE) own-checks-1.1

# pictures of the changed layout, the units with the spare groups marked
ECO_LAYOUT_PICTURE := doc/layout-1.1.png
ECO_UNITS_PICTURE := doc/units-1.1.png

$(ECO_LAYOUT_PICTURE): $(ECO_FLOW_DIR)/9_eco.def flow/picture.tcl flow/settings.tcl
	LAYOUT_PICTURE_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -exit flow/picture.tcl > $(ECO_FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/picture.log; exit 1; }

$(ECO_UNITS_PICTURE): $(ECO_FLOW_DIR)/9_eco.def flow/units_picture.tcl flow/settings.tcl
	UNITS_DEF=$< UNITS_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen timeout 900 $(LAYOUT_VIEWER) -gui -no_splash flow/units_picture.tcl > $(ECO_FLOW_DIR)/logs/units_picture.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/units_picture.log; exit 1; }
	@test -s $@ || { echo "no picture written"; exit 1; }
	@grep '^units:' $(ECO_FLOW_DIR)/logs/units_picture.log

eco-pictures: $(ECO_LAYOUT_PICTURE) $(ECO_UNITS_PICTURE)

# hold buffers by class and the integration figures, on the change's database
eco-hold-report: $(ECO_FLOW_DIR)/9_eco.odb
	LAYOUT_DIR=$(ECO_FLOW_DIR) LAYOUT_HOLD_STAGE=9_eco $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/hold_report.tcl > $(ECO_FLOW_DIR)/logs/hold_9_eco.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/hold_9_eco.log; exit 1; }
	@grep '^hold:' $(ECO_FLOW_DIR)/logs/hold_9_eco.log

ECO_INTEGRATION_REPORT := $(ECO_FLOW_DIR)/reports/integration.txt

$(ECO_INTEGRATION_REPORT): flow/integration_report.tcl $(ECO_FLOW_DIR)/9_eco.odb $(ECO_FLOW_DIR)/9_eco.spef runs/signoff.csv \
    $(LAYOUT_COMMON) | eco-bench
	@rm -f $@
	@for corner in $(INTEGRATION_CORNERS); do \
	  log=$(ECO_FLOW_DIR)/logs/integration_$$corner.log; \
	  LAYOUT_DIR=$(ECO_FLOW_DIR) LAYOUT_CORNER=$$corner INTEGRATION_PART=$(ECO_FLOW_DIR)/reports/integration_$$corner.txt \
	    INTEGRATION_BENCH_LOG=$(ECO_DIR)/ci/bench/test=latency.log $(RUN_LAYOUT) $(LAYOUT_THREADS) flow/integration_report.tcl > $$log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; echo "FAIL: integration report at $$corner, log in $$log"; exit 1; }; \
	done
	@for corner in $(INTEGRATION_CORNERS); do echo "# $$corner"; cat $(ECO_FLOW_DIR)/reports/integration_$$corner.txt; done > $@
	@echo "integration: $$(wc -l < $@) lines in $@"

eco-integration-report: $(ECO_INTEGRATION_REPORT)
