CHECK_DIR ?= build/checks
CHECK_TIMEOUT ?= 1200
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(HANDOFF_DIR)/tse.odb
HANDOFF_LEF ?= $(HANDOFF_DIR)/tse.lef
HANDOFF_SDC ?= $(HANDOFF_DIR)/tse_func.sdc $(HANDOFF_DIR)/tse_shift.sdc
HANDOFF_SPEF ?= $(foreach corner,ss ff tt,$(HANDOFF_DIR)/tse_$(corner).spef)
REFERENCE_LEF ?= build/eco-1.2/handoff/tse.lef

GRADE_CHECK_CORNERS := ss tt ff

.PHONY: check-clock-slew check-port-registers check-abstract-pins

# one layout session a corner, each with both modes: script, folder, the
# line that a pass prints; every corner runs, so that a failure hides none
define corner_sessions
	@mkdir -p $(2)
	@failed=0; \
	for corner in $(GRADE_CHECK_CORNERS); do \
	  log=$(2)/$$corner.log; spef=""; \
	  for file in $(HANDOFF_SPEF); do case $$file in *_$$corner.spef) spef=$$file;; esac; done; \
	  if [ -z "$$spef" ]; then echo "FAIL: no $$corner parasitics among $(HANDOFF_SPEF)"; failed=1; continue; fi; \
	  echo "$(1): $$corner with $(HANDOFF_ODB), $$spef, $(HANDOFF_SDC)"; \
	  CHECK_CORNER=$$corner CHECK_DB=$(HANDOFF_ODB) CHECK_SPEF=$$spef CHECK_SDC="$(HANDOFF_SDC)" \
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

# slew at every clock pin of the tree, at most 60 ps
check-clock-slew:
	$(call corner_sessions,clock_slew,$(CHECK_DIR)/clock_slew,clock-slew: pass)

# clock arrival at the port registers, within 30 ps of their mean per clock
check-port-registers:
	$(call corner_sessions,port_registers,$(CHECK_DIR)/port_registers,port-registers: pass)

# size, signal and supply pins of the abstract against release 1.2's
check-abstract-pins:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/lef_pins.py $(REFERENCE_LEF) $(HANDOFF_LEF) > $(CHECK_DIR)/abstract_pins.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/abstract_pins.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL: pins of $(HANDOFF_LEF) against $(REFERENCE_LEF), log in $(CHECK_DIR)/abstract_pins.log"; exit 1; fi
