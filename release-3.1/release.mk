# release 3.1: release 2.0's RTL with the admission counters held while the
# row engine waits, its synthesis, and the whole layout run at 889 ps in
# release 3.0's outline and pins, with release 3.0's settings
R31 := tse-3.1
R31_DIR := build/$(R31)
R31_SRC := $(R31_DIR)/src
R31_PATCHES := $(R20_PATCHES) $(sort $(wildcard release-3.1/rtl/*.patch))
R31_SETTINGS := release-3.1/settings.tcl
R31_SETTING_FILES := release-3.0/settings.tcl $(wildcard release-3.0/spares.tsv)
R31_SYNTH_DIR := $(R31_DIR)/synth
R31_FILE_LIST := $(R31_SRC)/rtl/files.f
R31_FLOW_DIR := $(R31_DIR)/flow
R31_HANDOFF_DIR := $(R31_DIR)/handoff

include release-3.1/bench.mk

.PHONY: release-3.1-source release-3.1-synth release-3.1-bench

$(R31_DIR)/source.sha: $(R31_PATCHES) $(R20_CONSTRAINTS) release-3.1/release.mk grade-1200/design.py eco/relocate.py \
    $(RTL_FILES) $(FILE_LIST) design.json $(wildcard constraints/*.sdc constraints/*/*.sdc) \
    $(wildcard tb/*.sv model/*.py tests/cases/*) FORCE
	$(call refresh_stamp,echo $(R20_PERIOD_NS))

$(R31_FILE_LIST): $(R31_DIR)/source.sha
	rm -rf $(R31_SRC) && mkdir -p $(R31_SRC)
	cp -r --parents $(ECO_COPIED) constraints $(R31_SRC)/
	for patch in $(R31_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(R31_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(R31_SRC)
	cp -r release-2.0/constraints/. $(R31_SRC)/constraints/
	python3 grade-1200/design.py $(R31_SRC) $(R20_PERIOD_NS)
	@echo "release 3.1: $(R31_SRC) patched with $(R31_PATCHES)"

release-3.1-source: $(R31_FILE_LIST)

$(R31_SYNTH_DIR)/inputs.sha: $(R31_FILE_LIST) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(R31_SRC)/rtl/*.sv $(R31_SRC)/constraints/*.sdc $(R31_SRC)/constraints/*/*.sdc; $(SYNTH_TOOL_VERSION))

$(R31_SYNTH_DIR)/tse.v: $(R31_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(R31_FILE_LIST) $(R31_SRC)/constraints/func.sdc $(R31_SYNTH_DIR) > $(R31_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(R31_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(R31_SYNTH_DIR)/cells.txt

release-3.1-synth: $(R31_SYNTH_DIR)/tse.v

release-3.1-bench: $(R31_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(R31_SRC)/design.json CI_DIR=$(R31_DIR)/ci BENCH_PERIOD_NS=$(R20_PERIOD_NS)

# the layout targets in the release's folder, with its netlist and release
# 2.0's constraints
R31_LAYOUT_VARS = FLOW_DIR=$(R31_FLOW_DIR) HANDOFF_DIR=$(R31_HANDOFF_DIR) LAYOUT_NETLIST=$(R31_SYNTH_DIR)/tse.v \
  LAYOUT_SDC=$(R31_SRC)/constraints/func.sdc LAYOUT_SHIFT_SDC=$(R31_SRC)/constraints/shift.sdc \
  LAYOUT_CONSTRAINT_DIR=$(R31_SRC)/constraints LAYOUT_GRADE=$(R31_SETTINGS) LAYOUT_GRADE_FILES="$(R31_SETTING_FILES)" \
  SDC_FILES="$(wildcard $(R31_SRC)/constraints/*.sdc $(R31_SRC)/constraints/*/*.sdc)" \
  LAYOUT_PICTURE=doc/layout-3.1.png UNITS_PICTURE=doc/units-3.1.png BENCH_DESIGN=$(R31_SRC)/design.json \
  BENCH_PERIOD_NS=$(R20_PERIOD_NS) CI_DIR=$(R31_DIR)/ci INTEGRATION_BENCH_LOG=$(R31_DIR)/ci/bench/test=latency.log \
  INTEGRATION_RECORD_NAME=$(R31)

R31_LAYOUT_TARGETS := floorplan pdn scan slots global-place place cts route eco gds handoff layout-check layout-picture \
  units-picture hold-report integration-report

$(R31_LAYOUT_TARGETS:%=release-3.1-%): release-3.1-%: $(R31_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory $* $(R31_LAYOUT_VARS)

# release 3.0's own checks, with the abstract judged equal to release 3.0's
R31_RTL_FILES = $(shell sed -e 's@\(#\|//\).*@@' $(R31_FILE_LIST) 2>/dev/null)
R31_OWN_CHECKS := $(R30_OWN_CHECKS)
R31_CHECK_VARS = $(R31_LAYOUT_VARS) CHECK_DIR=$(R31_DIR)/checks CHECK_RTL="$(R31_RTL_FILES)" \
  CHECK_FILE_LIST=$(R31_FILE_LIST) CHECK_STAGES=$(R31_SYNTH_DIR)/stages REFERENCE_LEF=$(R30_HANDOFF_DIR)/tse.lef \
  CLOCK_SLEW_LIMIT_PS=$(R30_CLOCK_SLEW_LIMIT_PS) UTILIZATION_TARGET=0.65 \
  L_UTILIZATION_FLOORPLAN_DB=$(R31_FLOW_DIR)/1_floorplan.odb L_UTILIZATION_FINAL_DB=$(R31_FLOW_DIR)/9_eco.odb \
  L_UTILIZATION_FLOORPLAN_LOG=$(R31_FLOW_DIR)/logs/floorplan.log

.PHONY: own-checks-3.1 $(R31_OWN_CHECKS:%=release-3.1-%) release-3.1-check-notch

own-checks-3.1: $(R31_FILE_LIST) release-3.0-handoff
	$(MAKE) --no-print-directory own-checks $(R31_CHECK_VARS) OWN_CHECKS="$(R31_OWN_CHECKS)"

$(R31_OWN_CHECKS:%=release-3.1-%) release-3.1-check-notch: release-3.1-%: $(R31_FILE_LIST)
	$(MAKE) --no-print-directory $* $(R31_CHECK_VARS)

# the constraints and taps on the placed release
R31_SIGNOFF := signoff run signoff/tse-3.1.toml -j 4

.PHONY: signoff-3.1 release-3.1 signoff-record-3.1 release-3.1-signoff-early release-3.1-power-parts

release-3.1-signoff-early: release-3.1-place
	$(MAKE) --no-print-directory signoff-early $(R31_LAYOUT_VARS) SIGNOFF="$(R31_SIGNOFF)" SIGNOFF_EARLY_DIR=build/signoff-early-3.1

# the sign-off of the release, and its release bars, then the own checks;
# release 3.0's abstract is built first, since the abstract is judged
# against it
R31_SIGNOFF_NEEDS := release-3.1-eco release-3.1-gds release-3.1-handoff release-3.1-synth release-3.0-handoff

signoff-3.1: $(R31_SIGNOFF_NEEDS)
	$(R31_SIGNOFF) --out build/signoff/tse-3.1
	$(MAKE) own-checks-3.1

release-3.1: $(R31_SIGNOFF_NEEDS)
	$(R31_SIGNOFF) --release --out build/signoff/release-3.1
	$(MAKE) own-checks-3.1

signoff-record-3.1: $(R31_SIGNOFF_NEEDS)
	$(R31_SIGNOFF) --record --out build/signoff/tse-3.1

# the sign-off's workload power at TT summed by part
R31_POWER_INSTANCES ?= build/signoff/tse-3.1/power/instances.tsv

release-3.1-power-parts:
	@test -s $(R31_POWER_INSTANCES) || { echo "FAIL: no power report $(R31_POWER_INSTANCES), run the sign-off first"; exit 1; }
	@mkdir -p $(R31_FLOW_DIR)/reports
	python3 scripts/power_parts.py $(R31_POWER_INSTANCES) > $(R31_FLOW_DIR)/reports/power_parts.tsv
	@column -t -s "$$(printf '\t')" $(R31_FLOW_DIR)/reports/power_parts.tsv
