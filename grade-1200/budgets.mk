# the grade's timing budgets from the routed block of release 1.2, timed at
# SS once with the block's constraints and once with the grade's
BUDGET_DIR ?= build/tse-1200/budgets
BUDGET_ODB ?= build/eco-1.2/flow/9_eco.odb
BUDGET_SPEF ?= build/eco-1.2/flow/9_eco.spef
BUDGET_BASE_SDC ?= constraints/func.sdc
BUDGET_BASE_SHIFT_SDC ?= constraints/shift.sdc
BUDGET_GRADE_SDC ?= build/tse-1200/src/constraints/func.sdc
BUDGET_GRADE_SHIFT_SDC ?= build/tse-1200/src/constraints/shift.sdc
BUDGET_INPUTS = $(BUDGET_ODB) $(BUDGET_SPEF) $(BUDGET_BASE_SDC) $(BUDGET_BASE_SHIFT_SDC) $(BUDGET_GRADE_SDC) \
  $(BUDGET_GRADE_SHIFT_SDC)

# one session for each constraint set, since a second SDC in a session is
# timed wrongly until the parasitics are read again; the block's functional
# session runs last and compares
BUDGET_SESSION = LAYOUT_DIR=$(BUDGET_DIR) BUDGET_ODB=$(BUDGET_ODB) BUDGET_SPEF=$(BUDGET_SPEF)

.PHONY: grade-budgets

grade-budgets:
	@for input in $(BUDGET_INPUTS); do \
	  test -f $$input || { echo "FAIL: no input $$input"; exit 1; }; \
	done
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/*.tsv $(BUDGET_DIR)/*.rpt
	$(BUDGET_SESSION) BUDGET_MODE=shift BUDGET_SDC=$(BUDGET_BASE_SHIFT_SDC) BUDGET_TABLE=$(BUDGET_DIR)/shift_base.tsv \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) grade-1200/budgets.tcl > $(BUDGET_DIR)/shift_base.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/shift_base.log; echo "FAIL: shift session of the block"; exit 1; }
	$(BUDGET_SESSION) BUDGET_MODE=shift BUDGET_SDC=$(BUDGET_GRADE_SHIFT_SDC) BUDGET_TABLE=$(BUDGET_DIR)/shift_grade.tsv \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) grade-1200/budgets.tcl > $(BUDGET_DIR)/shift_grade.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/shift_grade.log; echo "FAIL: shift session of the grade"; exit 1; }
	$(BUDGET_SESSION) BUDGET_MODE=func BUDGET_SDC=$(BUDGET_GRADE_SDC) BUDGET_TABLE=$(BUDGET_DIR)/func_grade.tsv \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) grade-1200/budgets.tcl > $(BUDGET_DIR)/func_grade.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/func_grade.log; echo "FAIL: func session of the grade"; exit 1; }
	$(BUDGET_SESSION) BUDGET_MODE=func BUDGET_SDC=$(BUDGET_BASE_SDC) BUDGET_TABLE=$(BUDGET_DIR)/func_base.tsv \
	  BUDGET_GRADE=$(BUDGET_DIR)/func_grade.tsv BUDGET_SHIFT="$(BUDGET_DIR)/shift_base.tsv $(BUDGET_DIR)/shift_grade.tsv" \
	  BUDGET_REPORT=$(BUDGET_DIR)/budgets.rpt \
	  $(RUN_LAYOUT) $(LAYOUT_THREADS) grade-1200/budgets.tcl > $(BUDGET_DIR)/budgets.log 2>&1 \
	  || { tail -20 $(BUDGET_DIR)/budgets.log; echo "FAIL: func session of the block"; exit 1; }
	@grep -h '^timing: .* worst setup' $(BUDGET_DIR)/shift_base.log $(BUDGET_DIR)/shift_grade.log \
	  $(BUDGET_DIR)/func_grade.log $(BUDGET_DIR)/budgets.log
	@grep '^budgets:' $(BUDGET_DIR)/budgets.log
# six sections, each past the first with a title, a header and a row
	@awk 'BEGIN { RS = "" } { sections++ } sections > 1 && split($$0, lines, "\n") < 3 { empty++ } \
	  END { exit !(sections == 6 && empty == 0) }' $(BUDGET_DIR)/budgets.rpt \
	  || { echo "FAIL: $(BUDGET_DIR)/budgets.rpt lacks a section or a section's rows"; exit 1; }
	@echo "grade-budgets: report in $(BUDGET_DIR)/budgets.rpt"
