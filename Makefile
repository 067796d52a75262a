FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FILE_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's@\(#\|//\).*@@' $(FILE_LIST) 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc constraints/*/*.sdc)
SYNTH_DIR := build/synth
CI_DIR := build/ci

LAYOUT_VIEWER ?= openroad
SIGNOFF := signoff run signoff/tse.toml -j 4

include tools/tools.mk
include flow/layout.mk
include scripts/signoff.mk
include eco/eco.mk
include eco/1.2/eco.mk
include grade-1200/grade.mk
include grade-1200/budgets.mk
include scripts/grade_checks.mk
include release-2.0/release.mk
include release-3.0/release.mk
include release-3.0/checks.mk
include release-3.0/hold-trace.mk
include release-3.1/release.mk
include scripts/power.mk

.PHONY: all synth equiv bench lint signoff-early signoff-synth ci signoff release signoff-record clean FORCE

all: synth

# a stamp holds the hashes of its inputs and is rewritten only when they change,
# so a stage reruns on new content and never on a new date alone
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: $(FILE_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,$(SYNTH_TOOL_VERSION))

$(SYNTH_DIR)/tse.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(FILE_LIST) constraints/func.sdc $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_DIR)/tse.v

# equivalence of the placed netlist, or of another one given, with the RTL
EQUIV_NETLIST ?= $(PLACED_NETLIST)

$(CI_DIR)/equiv.sha: $(EQUIV_NETLIST) $(SYNTH_DIR)/tse.v $(FILE_LIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) FORCE
	$(call refresh_stamp,$(EQUIV_TOOL_VERSION))

$(CI_DIR)/equiv.pass: $(CI_DIR)/equiv.sha
	rm -f $@
	$(PROVE_EQUAL) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(CI_DIR)/equiv $(FILE_LIST) > $(CI_DIR)/equiv.log 2>&1 || { tail -20 $(CI_DIR)/equiv.log; exit 1; }
	@tail -1 $(CI_DIR)/equiv.log
	cp $< $@

equiv: $(CI_DIR)/equiv.pass

# bench, each run of the design description as the sign-off runs it
BENCH_DESIGN ?= design.json
BENCH_PERIOD_NS ?= 0.889

$(CI_DIR)/bench/files.f: $(BENCH_DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $@

bench: $(CI_DIR)/bench/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $(CI_DIR)/bench/runs.txt
	@while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(SIMULATE) $< $$run +period_ns=$(BENCH_PERIOD_NS) > $(CI_DIR)/bench/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(CI_DIR)/bench/$$name.log); \
	  echo "$$name: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done < $(CI_DIR)/bench/runs.txt

lint:
	$(LINT) $(FILE_LIST)

# constraints and taps before routing
SIGNOFF_EARLY_DIR ?= build/signoff-early

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_EARLY_DIR)

signoff-synth: $(SYNTH_DIR)/tse.v
	$(SIGNOFF) --early $(SYNTH_DIR)/tse.v --out build/signoff-synth

# what CI runs, the benches of releases 1.1 and 1.2 on their patched copies,
# then the bench and placement of the grade and of release 2.0, the lock
# and placement of release 3.0, whose RTL and bench are release 2.0's, the
# bench and placement of release 3.1, and last the five early sign-offs side
# by side
ci:
	signoff run signoff/tse.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) layout-check
	$(MAKE) eco-source
	signoff run signoff/tse-1.1.toml -j 8 --only lock,design,bench --out build/signoff-ci-1.1
	$(MAKE) eco-1.2-source
	signoff run signoff/tse-1.2.toml -j 8 --only lock,design,bench --out build/signoff-ci-1.2
	$(MAKE) grade-source
	signoff run signoff/tse-1200.toml -j 8 --only lock,design,bench --out build/signoff-ci-1200
	$(MAKE) grade-place
	$(MAKE) grade-layout-check
	$(MAKE) release-2.0-source
	signoff run signoff/tse-2.0.toml -j 8 --only lock,design,bench --out build/signoff-ci-2.0
	$(MAKE) release-2.0-place
	$(MAKE) release-2.0-layout-check
	signoff run signoff/tse-3.0.toml -j 8 --only lock --out build/signoff-ci-3.0
	$(MAKE) release-3.0-place
	$(MAKE) release-3.0-layout-check
	$(MAKE) release-3.1-source
	signoff run signoff/tse-3.1.toml -j 8 --only lock,design,bench --out build/signoff-ci-3.1
	$(MAKE) release-3.1-place
	$(MAKE) release-3.1-layout-check
	$(MAKE) -j 5 -Otarget ci-early

# Each early sign-off reads a placement that CI has built by now. The
# placement targets are left out here, because two of them run at once would
# both refresh release 2.0's shared synthesis stamps.
CI_EARLY := block 1200 2.0 3.0 3.1

.PHONY: ci-early $(CI_EARLY:%=ci-early-%)

ci-early: $(CI_EARLY:%=ci-early-%)

ci-early-block:
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff-early

ci-early-1200:
	$(GRADE_SIGNOFF) --early $(GRADE_FLOW_DIR)/5_global_place.def --out build/signoff-early-1200

ci-early-2.0:
	$(R20_SIGNOFF) --early $(R20_FLOW_DIR)/5_global_place.def --out build/signoff-early-2.0

ci-early-3.0:
	$(R30_SIGNOFF) --early $(R30_FLOW_DIR)/5_global_place.def --out build/signoff-early-3.0

ci-early-3.1:
	$(R31_SIGNOFF) --early $(R31_FLOW_DIR)/5_global_place.def --out build/signoff-early-3.1

# the whole sign-off of the routed block, then the project's own checks
signoff: eco gds handoff
	$(SIGNOFF) --out build/signoff/tse
	$(MAKE) own-checks

# the release bars, where nothing may stay open, then the own checks
release: eco gds handoff
	$(SIGNOFF) --release --out build/signoff/release
	$(MAKE) own-checks

# the same, writing the run's figures to runs/signoff.csv
signoff-record: eco gds handoff
	$(SIGNOFF) --record --out build/signoff/tse

clean: layout-clean
	rm -rf $(SYNTH_DIR) $(CI_DIR) build/signoff-ci build/signoff-early build/signoff-synth build/signoff-design

FORCE:
