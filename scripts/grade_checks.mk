CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 1200
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(HANDOFF_DIR)/tse.odb
HANDOFF_LEF ?= $(HANDOFF_DIR)/tse.lef
HANDOFF_SDC ?= $(HANDOFF_DIR)/tse_func.sdc $(HANDOFF_DIR)/tse_shift.sdc
HANDOFF_SPEF ?= $(foreach corner,ss ff tt,$(HANDOFF_DIR)/tse_$(corner).spef)
REFERENCE_LEF ?= build/eco-1.2/handoff/tse.lef
# options of scripts/lef_pins.py: none compares SIZE and shapes with the
# reference's; an outline of its own takes --outline W H --notch W H (um)
ABSTRACT_PIN_OPTIONS ?=
# the clock slew limit in ps at every clock pin
CLOCK_SLEW_LIMIT_PS ?= 60
# the floorplan and final databases whose utilization over the L is checked,
# and the floorplan's log with its own figure
L_UTILIZATION_FLOORPLAN_DB ?= $(FLOW_DIR)/1_floorplan.odb
L_UTILIZATION_FINAL_DB ?= $(FLOW_DIR)/9_eco.odb
L_UTILIZATION_FLOORPLAN_LOG ?= $(FLOW_DIR)/logs/floorplan.log

GRADE_CHECK_CORNERS := ss tt ff

.PHONY: check-clock-slew check-port-registers check-abstract-pins check-l-utilization

# one layout session a corner, each with both modes: script, folder, the
# line that a pass prints, and settings for the script's environment; every
# corner runs, so that a failure hides none
define corner_sessions
	@mkdir -p $(2)
	@failed=0; \
	for corner in $(GRADE_CHECK_CORNERS); do \
	  log=$(2)/$$corner.log; spef=""; \
	  for file in $(HANDOFF_SPEF); do case $$file in *_$$corner.spef) spef=$$file;; esac; done; \
	  if [ -z "$$spef" ]; then echo "FAIL: no $$corner parasitics among $(HANDOFF_SPEF)"; failed=1; continue; fi; \
	  echo "$(1): $$corner with $(HANDOFF_ODB), $$spef, $(HANDOFF_SDC)"; \
	  $(4) CHECK_CORNER=$$corner CHECK_DB=$(HANDOFF_ODB) CHECK_SPEF=$$spef CHECK_SDC="$(HANDOFF_SDC)" \
	    CHECK_OUTPUT_DIR=$(2) LAYOUT_DIR=$(2) timeout $(CHECK_TIMEOUT) $(RUN_LAYOUT) $(LAYOUT_THREADS) scripts/$(1).tcl > $$log 2>&1; \
	    status=$$?; \
	  grep -E '^(FAIL|$(subst _,-,$(1))):' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)' $$log; then \
	    grep -q '^FAIL' $$log || { grep -E 'ERROR|Error' $$log | head -5; tail -3 $$log; }; \
	    echo "FAIL: $(1) at $$corner, exit $$status, log in $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

# slew at every clock pin of the tree, at most CLOCK_SLEW_LIMIT_PS (60 ps)
check-clock-slew:
	$(call corner_sessions,clock_slew,$(CHECK_DIR)/clock_slew,clock-slew: pass,CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS))

# clock arrival at the port registers, within 30 ps of their mean per clock
check-port-registers:
	$(call corner_sessions,port_registers,$(CHECK_DIR)/port_registers,port-registers: pass)

# size, signal and supply pins of the abstract against release 1.2's, or in
# an outline of its own with ABSTRACT_PIN_OPTIONS
check-abstract-pins:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/lef_pins.py $(ABSTRACT_PIN_OPTIONS) $(REFERENCE_LEF) $(HANDOFF_LEF) > $(CHECK_DIR)/abstract_pins.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/abstract_pins.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL: pins of $(HANDOFF_LEF) against $(REFERENCE_LEF), log in $(CHECK_DIR)/abstract_pins.log"; exit 1; fi

# utilization over the L, one layout session a database with the layout
# settings (LAYOUT_GRADE): the floorplan's formula within a point below its
# target, the final layout at most the ceiling; both run, so that a failure
# hides neither
check-l-utilization:
	@mkdir -p $(CHECK_DIR)/l_utilization
	@failed=0; \
	for stage in floorplan final; do \
	  if [ $$stage = floorplan ]; then db=$(L_UTILIZATION_FLOORPLAN_DB); else db=$(L_UTILIZATION_FINAL_DB); fi; \
	  log=$(CHECK_DIR)/l_utilization/$$stage.log; \
	  echo "l-utilization: $$stage with $$db, settings $(or $(LAYOUT_GRADE),flow/settings.tcl)"; \
	  L_UTILIZATION_STAGE=$$stage CHECK_DB=$$db L_UTILIZATION_FLOORPLAN_LOG=$(L_UTILIZATION_FLOORPLAN_LOG) \
	    LAYOUT_GRADE=$(LAYOUT_GRADE) LAYOUT_DIR=$(CHECK_DIR)/l_utilization \
	    timeout $(CHECK_TIMEOUT) $(RUN_LAYOUT) $(LAYOUT_THREADS) scripts/l_utilization.tcl > $$log 2>&1; \
	    status=$$?; \
	  grep -E '^(FAIL|l-utilization):' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^l-utilization: pass, $$stage" $$log; then \
	    grep -q '^FAIL' $$log || { grep -E 'ERROR|Error' $$log | head -5; tail -3 $$log; }; \
	    echo "FAIL: l-utilization at the $$stage, exit $$status, log in $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
