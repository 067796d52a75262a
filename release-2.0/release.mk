# release 2.0: release 1.2's RTL with the clock gates of the power plan in a
# copy, its synthesis, and the whole layout run at 889 ps with the release's
# settings over the block's, in a folder of its own
R20 := tse-2.0
R20_PERIOD_NS := 0.889
R20_DIR := build/$(R20)
R20_SRC := $(R20_DIR)/src
R20_PATCHES := $(ECO_PATCHES) $(ECO12_PATCHES) $(sort $(wildcard release-2.0/rtl/*.patch))
R20_CONSTRAINTS := $(wildcard release-2.0/constraints/*.sdc release-2.0/constraints/*/*.sdc)
R20_SETTINGS := release-2.0/settings.tcl
R20_SETTING_FILES := $(wildcard grade-1200/spares.tsv)
R20_SYNTH_DIR := $(R20_DIR)/synth
R20_FILE_LIST := $(R20_SRC)/rtl/files.f
R20_FLOW_DIR := $(R20_DIR)/flow
R20_HANDOFF_DIR := $(R20_DIR)/handoff

.PHONY: release-2.0-source release-2.0-synth release-2.0-bench

# the block's own constraints by name, since a layout target's SDC_FILES
# names the copy's, and a stamp that differs between makes rebuilds the copy
$(R20_DIR)/source.sha: $(R20_PATCHES) $(R20_CONSTRAINTS) release-2.0/release.mk grade-1200/design.py eco/relocate.py \
    $(RTL_FILES) $(FILE_LIST) design.json $(wildcard constraints/*.sdc constraints/*/*.sdc) \
    $(wildcard tb/*.sv model/*.py tests/cases/*) FORCE
	$(call refresh_stamp,echo $(R20_PERIOD_NS))

$(R20_FILE_LIST): $(R20_DIR)/source.sha
	rm -rf $(R20_SRC) && mkdir -p $(R20_SRC)
	cp -r --parents $(ECO_COPIED) constraints $(R20_SRC)/
	for patch in $(R20_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(R20_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(R20_SRC)
	if [ -d release-2.0/constraints ]; then cp -r release-2.0/constraints/. $(R20_SRC)/constraints/; fi
	python3 grade-1200/design.py $(R20_SRC) $(R20_PERIOD_NS)
	@echo "release 2.0: $(R20_SRC) patched with $(R20_PATCHES)"

release-2.0-source: $(R20_FILE_LIST)

$(R20_SYNTH_DIR)/inputs.sha: $(R20_FILE_LIST) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(R20_SRC)/rtl/*.sv $(R20_SRC)/constraints/*.sdc $(R20_SRC)/constraints/*/*.sdc; $(SYNTH_TOOL_VERSION))

$(R20_SYNTH_DIR)/tse.v: $(R20_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(R20_FILE_LIST) $(R20_SRC)/constraints/func.sdc $(R20_SYNTH_DIR) > $(R20_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(R20_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(R20_SYNTH_DIR)/cells.txt

release-2.0-synth: $(R20_SYNTH_DIR)/tse.v

release-2.0-bench: $(R20_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(R20_SRC)/design.json CI_DIR=$(R20_DIR)/ci BENCH_PERIOD_NS=$(R20_PERIOD_NS)

# the block's layout targets, in the release's folder with its netlist,
# constraints and settings
R20_LAYOUT_VARS = FLOW_DIR=$(R20_FLOW_DIR) HANDOFF_DIR=$(R20_HANDOFF_DIR) LAYOUT_NETLIST=$(R20_SYNTH_DIR)/tse.v \
  LAYOUT_SDC=$(R20_SRC)/constraints/func.sdc LAYOUT_SHIFT_SDC=$(R20_SRC)/constraints/shift.sdc \
  LAYOUT_CONSTRAINT_DIR=$(R20_SRC)/constraints LAYOUT_GRADE=$(R20_SETTINGS) LAYOUT_GRADE_FILES="$(R20_SETTING_FILES)" \
  SDC_FILES="$(wildcard $(R20_SRC)/constraints/*.sdc $(R20_SRC)/constraints/*/*.sdc)" \
  LAYOUT_PICTURE=doc/layout-2.0.png UNITS_PICTURE=doc/units-2.0.png BENCH_DESIGN=$(R20_SRC)/design.json \
  BENCH_PERIOD_NS=$(R20_PERIOD_NS) CI_DIR=$(R20_DIR)/ci INTEGRATION_BENCH_LOG=$(R20_DIR)/ci/bench/test=latency.log \
  INTEGRATION_RECORD_NAME=$(R20)

R20_LAYOUT_TARGETS := floorplan pdn scan slots global-place place cts route eco gds handoff layout-check layout-picture \
  units-picture hold-report integration-report

$(R20_LAYOUT_TARGETS:%=release-2.0-%): release-2.0-%: $(R20_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory $* $(R20_LAYOUT_VARS)

# the own checks of the block and the grade's three on the release's
# databases, netlist, RTL and views, the abstract against release 1.2's
R20_RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' $(R20_FILE_LIST) 2>/dev/null)
R20_OWN_CHECKS := $(GRADE_OWN_CHECKS)
R20_CHECK_VARS = $(R20_LAYOUT_VARS) CHECK_DIR=$(R20_DIR)/checks CHECK_RTL="$(R20_RTL_FILES)" \
  CHECK_FILE_LIST=$(R20_FILE_LIST) CHECK_STAGES=$(R20_SYNTH_DIR)/stages REFERENCE_LEF=$(ECO12_HANDOFF_DIR)/tse.lef

.PHONY: own-checks-2.0 signoff-2.0 release-2.0 signoff-record-2.0 release-2.0-signoff-early release-2.0-power-parts

own-checks-2.0: $(R20_FILE_LIST) $(ECO12_HANDOFF_DIR)/tse.lef
	$(MAKE) --no-print-directory own-checks $(R20_CHECK_VARS) OWN_CHECKS="$(R20_OWN_CHECKS)"

$(R20_OWN_CHECKS:%=release-2.0-%) release-2.0-check-notch: release-2.0-%: $(R20_FILE_LIST)
	$(MAKE) --no-print-directory $* $(R20_CHECK_VARS)

# the constraints and taps on the placed release
release-2.0-signoff-early: release-2.0-place
	$(MAKE) --no-print-directory signoff-early $(R20_LAYOUT_VARS) SIGNOFF="$(R20_SIGNOFF)" SIGNOFF_EARLY_DIR=build/signoff-early-2.0

# the sign-off of the release, and its release bars, then the own checks
R20_SIGNOFF := signoff run signoff/tse-2.0.toml -j 4

# release 1.2's abstract is built first, since the fault of the abstract's
# pins compares with it
signoff-2.0: release-2.0-eco release-2.0-gds release-2.0-handoff release-2.0-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(R20_SIGNOFF) --out build/signoff/tse-2.0
	$(MAKE) own-checks-2.0

release-2.0: release-2.0-eco release-2.0-gds release-2.0-handoff release-2.0-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(R20_SIGNOFF) --release --out build/signoff/release-2.0
	$(MAKE) own-checks-2.0

signoff-record-2.0: release-2.0-eco release-2.0-gds release-2.0-handoff release-2.0-synth $(ECO12_HANDOFF_DIR)/tse.lef
	$(R20_SIGNOFF) --record --out build/signoff/tse-2.0

# the sign-off's workload power at TT summed by part
R20_POWER_INSTANCES ?= build/signoff/tse-2.0/power/instances.tsv

release-2.0-power-parts:
	@test -s $(R20_POWER_INSTANCES) || { echo "FAIL: no power report $(R20_POWER_INSTANCES), run the sign-off first"; exit 1; }
	@mkdir -p $(R20_FLOW_DIR)/reports
	python3 scripts/power_parts.py $(R20_POWER_INSTANCES) > $(R20_FLOW_DIR)/reports/power_parts.tsv
	@column -t -s "$$(printf '\t')" $(R20_FLOW_DIR)/reports/power_parts.tsv
