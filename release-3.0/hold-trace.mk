# hold buffers between registers: releases 2.0 and 3.0 traced at FF on the
# sign-off's extraction, and release 3.0's layout run again with one setting
# of release 2.0 at a time, each variant in a folder of its own
HOLD_TRACE_DIR := build/hold-trace
HOLD_TRACE_RELEASES := 2.0 3.0
HOLD_TRACE_VARIANTS := baseline margin7 slew55 nosizing leaffeeds tree20 density20 outline20 release20
HOLD_TRACE_SDC := $(R20_SRC)/constraints/func.sdc

# the files that a variant's settings read, release 3.0's unless named here
HOLD_TRACE_FILES_density20 := release-3.0/settings.tcl grade-1200/spares.tsv
HOLD_TRACE_FILES_outline20 := release-3.0/settings.tcl grade-1200/spares.tsv
HOLD_TRACE_FILES_release20 := $(R20_SETTINGS) $(R20_SETTING_FILES)
hold_trace_setting_files = $(or $(HOLD_TRACE_FILES_$(1)),$(R30_SETTINGS) $(R30_SETTING_FILES))

.PHONY: hold-trace $(HOLD_TRACE_RELEASES:%=hold-trace-%) $(HOLD_TRACE_VARIANTS:%=hold-trace-%)

# one trace: the flow folder whose stages name the hold buffers, the
# extraction, the output folder and another trace's ends to match against
define hold_trace
	@mkdir -p $(3)
	for stage in 7_cts 8_route; do \
	  LAYOUT_DIR=$(3) HOLD_NAMES_DB=$(1)/$$stage.odb HOLD_NAMES_OUT=$(3)/holds_$$stage.txt \
	    $(RUN_LAYOUT) $(LAYOUT_THREADS) scripts/hold_names.tcl > $(3)/names_$$stage.log 2>&1 || { tail -5 $(3)/names_$$stage.log; exit 1; }; \
	done
	LAYOUT_DIR=$(3) HOLD_TRACE_DB=$(1)/9_eco.odb HOLD_TRACE_SPEF=$(2) HOLD_TRACE_SDC=$(HOLD_TRACE_SDC) \
	  HOLD_TRACE_TREE_NAMES=$(3)/holds_7_cts.txt HOLD_TRACE_ROUTE_NAMES=$(3)/holds_8_route.txt HOLD_TRACE_OUT=$(3) HOLD_TRACE_COMPARE=$(4) \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) scripts/hold_pairs.tcl > $(3)/trace.log 2>&1 || { tail -20 $(3)/trace.log; exit 1; }
	@grep '^hold-trace:' $(3)/trace.log
endef

$(HOLD_TRACE_RELEASES:%=hold-trace-%): hold-trace-%:
	$(call hold_trace,build/tse-$*/flow,build/signoff/tse-$*/parasitics/FF.spef,$(HOLD_TRACE_DIR)/release-$*,$(HOLD_TRACE_COMPARE_$*))

# release 3.0 against release 2.0, and each variant against release 2.0's
# layout run as a variant, on the same extraction
HOLD_TRACE_COMPARE_3.0 := $(HOLD_TRACE_DIR)/release-2.0/ends_func.tsv
hold-trace-3.0: hold-trace-2.0
$(patsubst %,hold-trace-%,$(filter-out release20,$(HOLD_TRACE_VARIANTS))): hold-trace-release20

# Each variant's make is told that the shared netlist is up to date, since
# two variants may run at once and would both refresh release 2.0's stamps.
# This make checks the netlist once, ahead of them. A variant is traced on
# the flow's own extraction, as no sign-off ran on it.
$(HOLD_TRACE_VARIANTS:%=hold-trace-%): hold-trace-%: $(R20_SYNTH_DIR)/tse.v
	$(MAKE) --no-print-directory -o $(R20_SYNTH_DIR)/tse.v eco hold-report $(R30_LAYOUT_VARS) \
	  FLOW_DIR=$(HOLD_TRACE_DIR)/$*/flow HANDOFF_DIR=$(HOLD_TRACE_DIR)/$*/handoff \
	  LAYOUT_GRADE=release-3.0/hold-trace/$*.tcl LAYOUT_GRADE_FILES="$(call hold_trace_setting_files,$*)"
	$(call hold_trace,$(HOLD_TRACE_DIR)/$*/flow,$(HOLD_TRACE_DIR)/$*/flow/9_eco.spef,$(HOLD_TRACE_DIR)/$*/trace,$(if $(filter-out release20,$*),$(HOLD_TRACE_DIR)/release20/trace/ends_func.tsv))

# the register class of each variant's hold report; run with -j2 at most
hold-trace: $(HOLD_TRACE_RELEASES:%=hold-trace-%) $(HOLD_TRACE_VARIANTS:%=hold-trace-%)
	@for name in $(HOLD_TRACE_VARIANTS); do \
	  line=$$(grep -E '^hold: register +[0-9]' $(HOLD_TRACE_DIR)/$$name/flow/logs/hold_9_eco.log) \
	    || { echo "FAIL: no register class in the hold report of $$name"; exit 1; }; \
	  printf '%-10s %s\n' $$name "$$line"; \
	done
