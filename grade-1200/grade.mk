# the 1,200 MHz grade: release 1.2's RTL in a copy with the grade's
# constraints, its synthesis, and the whole layout run with the grade's
# settings over the block's, in a folder of its own
GRADE := tse-1200
GRADE_PERIOD_NS := 0.833
GRADE_DIR := build/$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) $(ECO12_PATCHES) $(sort $(wildcard grade-1200/rtl/*.patch))
GRADE_CONSTRAINTS := $(wildcard grade-1200/constraints/*.sdc grade-1200/constraints/*/*.sdc)
GRADE_SETTINGS := grade-1200/settings.tcl
GRADE_SETTING_FILES := $(wildcard grade-1200/spares.tsv)
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_FILE_LIST := $(GRADE_SRC)/rtl/files.f
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_HANDOFF_DIR := $(GRADE_DIR)/handoff

.PHONY: grade-source grade-synth grade-bench

# the block's own constraints by name, since a layout target's SDC_FILES
# names the copy's, and a stamp that differs between makes rebuilds the copy
$(GRADE_DIR)/source.sha: $(GRADE_PATCHES) $(GRADE_CONSTRAINTS) grade-1200/grade.mk grade-1200/design.py eco/relocate.py \
    $(RTL_FILES) $(FILE_LIST) design.json $(wildcard constraints/*.sdc constraints/*/*.sdc) \
    $(wildcard tb/*.sv model/*.py tests/cases/*) FORCE
	$(call refresh_stamp,echo $(GRADE_PERIOD_NS))

$(GRADE_FILE_LIST): $(GRADE_DIR)/source.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r --parents $(ECO_COPIED) constraints $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(GRADE_SRC)
	cp -r grade-1200/constraints/. $(GRADE_SRC)/constraints/
	python3 grade-1200/design.py $(GRADE_SRC) $(GRADE_PERIOD_NS)
	@echo "grade: $(GRADE_SRC) patched with $(GRADE_PATCHES), clk at $(GRADE_PERIOD_NS) ns"

grade-source: $(GRADE_FILE_LIST)

$(GRADE_SYNTH_DIR)/inputs.sha: $(GRADE_FILE_LIST) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(GRADE_SRC)/rtl/*.sv $(GRADE_SRC)/constraints/*.sdc $(GRADE_SRC)/constraints/*/*.sdc; $(SYNTH_TOOL_VERSION))

$(GRADE_SYNTH_DIR)/tse.v: $(GRADE_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(GRADE_FILE_LIST) $(GRADE_SRC)/constraints/func.sdc $(GRADE_SYNTH_DIR) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(GRADE_SYNTH_DIR)/cells.txt

grade-synth: $(GRADE_SYNTH_DIR)/tse.v

grade-bench: $(GRADE_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(GRADE_SRC)/design.json CI_DIR=$(GRADE_DIR)/ci BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)

# the block's layout targets, in the grade's folder with its netlist,
# constraints and settings
GRADE_LAYOUT_VARS = FLOW_DIR=$(GRADE_FLOW_DIR) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/tse.v \
  LAYOUT_SDC=$(GRADE_SRC)/constraints/func.sdc LAYOUT_SHIFT_SDC=$(GRADE_SRC)/constraints/shift.sdc \
  LAYOUT_CONSTRAINT_DIR=$(GRADE_SRC)/constraints LAYOUT_GRADE=$(GRADE_SETTINGS) LAYOUT_GRADE_FILES="$(GRADE_SETTING_FILES)" \
  SDC_FILES="$(wildcard $(GRADE_SRC)/constraints/*.sdc $(GRADE_SRC)/constraints/*/*.sdc)" \
  LAYOUT_PICTURE=doc/layout-1200.png UNITS_PICTURE=doc/units-1200.png BENCH_DESIGN=$(GRADE_SRC)/design.json \
  BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) CI_DIR=$(GRADE_DIR)/ci INTEGRATION_BENCH_LOG=$(GRADE_DIR)/ci/bench/test=latency.log \
  INTEGRATION_RECORD_NAME=$(GRADE)

GRADE_LAYOUT_TARGETS := floorplan pdn scan slots global-place place cts route eco gds handoff layout-check layout-picture \
  units-picture hold-report integration-report

$(GRADE_LAYOUT_TARGETS:%=grade-%): grade-%: $(GRADE_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory $* $(GRADE_LAYOUT_VARS)

# the own checks on the grade's databases, netlist, RTL and views, with the
# clock tree's slew and port registers at every corner and the abstract's
# pins against release 1.2's
GRADE_RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' $(GRADE_FILE_LIST) 2>/dev/null)
GRADE_EXTRA_CHECKS := check-clock-slew check-port-registers check-abstract-pins
GRADE_OWN_CHECKS := $(filter-out $(GRADE_EXTRA_CHECKS),$(OWN_CHECKS)) $(GRADE_EXTRA_CHECKS)
GRADE_CHECK_VARS = $(GRADE_LAYOUT_VARS) CHECK_DIR=$(GRADE_DIR)/checks CHECK_RTL="$(GRADE_RTL_FILES)" \
  CHECK_FILE_LIST=$(GRADE_FILE_LIST) CHECK_STAGES=$(GRADE_SYNTH_DIR)/stages REFERENCE_LEF=$(ECO12_HANDOFF_DIR)/tse.lef

.PHONY: own-checks-1200 signoff-1200 release-1200 signoff-record-1200 grade-signoff-early grade-power-parts

own-checks-1200: $(GRADE_FILE_LIST) $(ECO12_HANDOFF_DIR)/tse.lef
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_VARS) OWN_CHECKS="$(GRADE_OWN_CHECKS)"

$(GRADE_OWN_CHECKS:%=grade-%) grade-check-notch: grade-%: $(GRADE_FILE_LIST)
	$(MAKE) --no-print-directory $* $(GRADE_CHECK_VARS)

# the constraints and taps on the placed grade
grade-signoff-early: grade-place
	$(MAKE) --no-print-directory signoff-early $(GRADE_LAYOUT_VARS) SIGNOFF="$(GRADE_SIGNOFF)" SIGNOFF_EARLY_DIR=build/signoff-early-1200

# the sign-off of the grade, and its release bars, then the own checks
GRADE_SIGNOFF := signoff run signoff/tse-1200.toml -j 4

# release 1.2's abstract is built first, since the fault of the abstract's
# pins compares with it
signoff-1200: grade-eco grade-gds grade-handoff grade-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(GRADE_SIGNOFF) --out build/signoff/tse-1200
	$(MAKE) own-checks-1200

release-1200: grade-eco grade-gds grade-handoff grade-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(GRADE_SIGNOFF) --release --out build/signoff/release-1200
	$(MAKE) own-checks-1200

signoff-record-1200: grade-eco grade-gds grade-handoff grade-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(GRADE_SIGNOFF) --record --out build/signoff/tse-1200

# the sign-off's workload power at TT summed by part
GRADE_POWER_INSTANCES ?= build/signoff/tse-1200/power/instances.tsv

grade-power-parts:
	@test -s $(GRADE_POWER_INSTANCES) || { echo "FAIL: no power report $(GRADE_POWER_INSTANCES), run the sign-off first"; exit 1; }
	@mkdir -p $(GRADE_FLOW_DIR)/reports
	python3 scripts/power_parts.py $(GRADE_POWER_INSTANCES) > $(GRADE_FLOW_DIR)/reports/power_parts.tsv
	@column -t -s "$$(printf '\t')" $(GRADE_FLOW_DIR)/reports/power_parts.tsv
