# release 3.0: release 2.0's RTL, constraints and netlist in a compact L, its
# whole layout run at 889 ps with the release's settings over the block's, in
# a folder of its own
R30 := tse-3.0
R30_DIR := build/$(R30)
R30_SETTINGS := release-3.0/settings.tcl
R30_SETTING_FILES := $(wildcard release-3.0/spares.tsv)
R30_FLOW_DIR := $(R30_DIR)/flow
R30_HANDOFF_DIR := $(R30_DIR)/handoff

# the layout targets in the release's folder, with release 2.0's netlist and
# constraints
R30_LAYOUT_VARS = FLOW_DIR=$(R30_FLOW_DIR) HANDOFF_DIR=$(R30_HANDOFF_DIR) LAYOUT_NETLIST=$(R20_SYNTH_DIR)/tse.v \
  LAYOUT_SDC=$(R20_SRC)/constraints/func.sdc LAYOUT_SHIFT_SDC=$(R20_SRC)/constraints/shift.sdc \
  LAYOUT_CONSTRAINT_DIR=$(R20_SRC)/constraints LAYOUT_GRADE=$(R30_SETTINGS) LAYOUT_GRADE_FILES="$(R30_SETTING_FILES)" \
  SDC_FILES="$(wildcard $(R20_SRC)/constraints/*.sdc $(R20_SRC)/constraints/*/*.sdc)" \
  LAYOUT_PICTURE=doc/layout-3.0.png UNITS_PICTURE=doc/units-3.0.png BENCH_DESIGN=$(R20_SRC)/design.json \
  BENCH_PERIOD_NS=$(R20_PERIOD_NS) CI_DIR=$(R20_DIR)/ci INTEGRATION_BENCH_LOG=$(R20_DIR)/ci/bench/test=latency.log \
  INTEGRATION_RECORD_NAME=$(R30)

R30_LAYOUT_TARGETS := floorplan pdn scan slots global-place place cts route eco gds handoff layout-check layout-picture \
  units-picture hold-report integration-report

$(R30_LAYOUT_TARGETS:%=release-3.0-%): release-3.0-%: $(R20_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory $* $(R30_LAYOUT_VARS)

# the spare table: a group a unit at the median of its registers, from the
# release's own placement without spares
R30_SPARE_DIR := $(R30_DIR)/without-spares
R30_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: release-3.0-spare-table

release-3.0-spare-table: $(R20_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory place $(R30_LAYOUT_VARS) FLOW_DIR=$(R30_SPARE_DIR)/flow \
	  LAYOUT_GRADE=release-3.0/without-spares.tcl LAYOUT_GRADE_FILES=release-3.0/settings.tcl
	python3 scripts/spare_medians.py $(R30_SPARE_DIR)/flow/6_detail_place.def $(R30_CELL_LEFS) > release-3.0/spares.tsv

# the constraints and taps on the placed release
release-3.0-signoff-early: release-3.0-place
	$(MAKE) --no-print-directory signoff-early $(R30_LAYOUT_VARS) SIGNOFF="$(R30_SIGNOFF)" SIGNOFF_EARLY_DIR=build/signoff-early-3.0

# the sign-off of the release, and its release bars, then the own checks;
# release 1.2's abstract is built first, since the abstract's pins are
# judged against it
R30_SIGNOFF := signoff run signoff/tse-3.0.toml -j 4
R30_SIGNOFF_NEEDS := release-3.0-eco release-3.0-gds release-3.0-handoff release-2.0-synth $(ECO12_HANDOFF_DIR)/tse.lef

.PHONY: signoff-3.0 release-3.0 signoff-record-3.0 release-3.0-signoff-early release-3.0-power-parts

signoff-3.0: $(R30_SIGNOFF_NEEDS)
	$(R30_SIGNOFF) --out build/signoff/tse-3.0
	$(MAKE) own-checks-3.0

release-3.0: $(R30_SIGNOFF_NEEDS)
	$(R30_SIGNOFF) --release --out build/signoff/release-3.0
	$(MAKE) own-checks-3.0

signoff-record-3.0: $(R30_SIGNOFF_NEEDS)
	$(R30_SIGNOFF) --record --out build/signoff/tse-3.0

# the sign-off's workload power at TT summed by part
R30_POWER_INSTANCES ?= build/signoff/tse-3.0/power/instances.tsv

release-3.0-power-parts:
	@test -s $(R30_POWER_INSTANCES) || { echo "FAIL: no power report $(R30_POWER_INSTANCES), run the sign-off first"; exit 1; }
	@mkdir -p $(R30_FLOW_DIR)/reports
	python3 scripts/power_parts.py $(R30_POWER_INSTANCES) > $(R30_FLOW_DIR)/reports/power_parts.tsv
	@column -t -s "$$(printf '\t')" $(R30_FLOW_DIR)/reports/power_parts.tsv
