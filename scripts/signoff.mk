FLOW_DIR ?= build/flow
CHECK_DIR := build/checks
CHECK_TIMEOUT ?= 1200

# the final layout once it lands, else the placed one
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/9_eco.v) $(FLOW_DIR)/6_detail_place.v)
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/9_eco.odb) $(FLOW_DIR)/6_detail_place.odb)
CHECK_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
CHECK_RTL ?= $(RTL_FILES)
CHECK_FILE_LIST ?= $(FILE_LIST)
CHECK_STAGES ?= $(SYNTH_DIR)/stages
SLOT_DBS ?= $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/8_route.odb $(FLOW_DIR)/9_eco.odb

# hand-off views, all from build/handoff: a missing one fails
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(HANDOFF_DIR)/tse.odb
HANDOFF_DEF ?= $(HANDOFF_DIR)/tse.def
HANDOFF_GDS ?= $(HANDOFF_DIR)/tse.gds
HANDOFF_LEF ?= $(HANDOFF_DIR)/tse.lef
HANDOFF_OVERLAP ?= $(HANDOFF_DIR)/tse_overlap.lef
HANDOFF_LIBERTY ?= $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/tse_$(corner).lib)
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/tse.v
HANDOFF_SDC ?= $(HANDOFF_DIR)/tse_func.sdc $(HANDOFF_DIR)/tse_shift.sdc
HANDOFF_SPEF ?= $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/tse_$(corner).spef)
HANDOFF_SLOTS ?= $(HANDOFF_DIR)/tse_slots.tsv
HANDOFF_MANIFEST ?= $(HANDOFF_DIR)/MANIFEST.tsv

# the kit models its cells in RVT only; a Vt changes no function, so copies
# renamed to the LVT and SLVT names stand in for those
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v)
CHECK_CELLS := $(CELL_MODELS) $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(CHECK_DIR)/cells/%_$(vt).v,$(CELL_MODELS)))

$(CHECK_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECK_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# one bench run: log, top, files, plusargs, and the line that it prints
# when it passes
define check_bench
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(3) > $(basename $(1)).f
	@timeout $(CHECK_TIMEOUT) $(SIMULATE_CHECK) $(2) -f $(basename $(1)).f $(4) > $(1) 2>&1; status=$$?; \
	  grep -E '^(chain|after|decision|at) ' $(1) | head -40; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(5)' $(1) || grep -q FAIL $(1); then \
	    grep -i -E 'error|fatal' $(1) | head -10; echo "FAIL: $(2) exits with $$status without '$(5)', log in $(1)"; exit 1; \
	  fi; \
	  echo "$(5)"
endef

define need_inputs
	@test -n "$(CELL_MODELS)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@test -s "$(CHECK_NETLIST)" || { echo "FAIL: no netlist $(CHECK_NETLIST)"; exit 1; }
endef

.PHONY: own-checks check-scan-shift check-xprop check-slots check-slvt-util check-handoff check-notch check-equiv-final

OWN_CHECKS := check-scan-shift check-xprop check-slots check-slvt-util check-handoff check-equiv-final
# the floorplan's utilization target that the SLVT check prints beside its figure
UTILIZATION_TARGET ?= 0.54
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# each check in a make of its own, so that a failure stops none of the others
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check; then result=pass; else result=FAIL; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: all pass"

# scan: the chain list traced in the netlist, then a pattern and its
# complement shifted through every chain
check-scan-shift: $(CHECK_CELLS)
	$(need_inputs)
	@echo "scan-shift: $(CHECK_NETLIST) with $(CHECK_CHAINS)"
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan/chains.txt
	$(call check_bench,$(CHECK_DIR)/scan/netlist.log,scan_tb,$(CHECK_CELLS) tb/fakeram_256x64.sv $(CHECK_NETLIST) tb/scan_tb.sv,+chains=$(CHECK_DIR)/scan/chains.txt,SCAN PASS)

# unknown control outputs after both resets and the first CU, netlist and RTL
XPROP_BENCH := tb/xprop_macro_watch.sv tb/xprop_tb.sv

check-xprop: $(CHECK_CELLS)
	$(need_inputs)
	@echo "xprop: $(CHECK_NETLIST)"
	$(call check_bench,$(CHECK_DIR)/xprop/netlist.log,xprop_tb,$(CHECK_CELLS) tb/fakeram_256x64.sv $(CHECK_NETLIST) $(XPROP_BENCH),,XPROP PASS)
	@echo "xprop: RTL"
	$(call check_bench,$(CHECK_DIR)/xprop/rtl.log,xprop_tb,$(CHECK_RTL) tb/fakeram_256x64.sv tb/ICGx1_ASAP7_75t_L.sv $(XPROP_BENCH),,XPROP PASS)

# lane registers against their slots in each database
check-slots:
	@mkdir -p $(CHECK_DIR)/slots
	@failed=0; \
	for db in $(SLOT_DBS); do \
	  log=$(CHECK_DIR)/slots/$$(basename $$db .odb).log; \
	  if [ ! -s $$db ]; then echo "FAIL: no database $$db"; failed=1; continue; fi; \
	  LAYOUT_SLOT_DB=$$db $(RUN_LAYOUT) 4 flow/slot_report.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^slots: [1-9][0-9]* registers, worst' $$log; then \
	    echo "$$db: $$(grep '^slots:' $$log)"; \
	  else \
	    grep -E '^(slots|ERROR)' $$log || tail -5 $$log; echo "FAIL: slots in $$db, log in $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

check-slvt-util:
	@mkdir -p $(CHECK_DIR)
	@echo "slvt-util: $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) UTILIZATION_TARGET=$(UTILIZATION_TARGET) $(RUN_LAYOUT) 4 scripts/slvt_util.tcl > $(CHECK_DIR)/slvt_util.log 2>&1; status=$$?; \
	  grep -E '^(cells|area|utilization|pass|FAIL):' $(CHECK_DIR)/slvt_util.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^pass: SLVT share' $(CHECK_DIR)/slvt_util.log; then \
	    echo "FAIL: SLVT share and utilization of $(CHECK_DB), log in $(CHECK_DIR)/slvt_util.log"; exit 1; \
	  fi

# the views' kinds and manifest, then the notch as the top reads the abstract;
# both run, so that a failure of the first hides nothing of the second
check-handoff:
	@status=0; \
	python3 scripts/handoff.py --odb $(HANDOFF_ODB) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) --lef $(HANDOFF_LEF) \
	  --overlap $(HANDOFF_OVERLAP) --liberty $(HANDOFF_LIBERTY) --netlist $(HANDOFF_NETLIST) --sdc $(HANDOFF_SDC) \
	  --spef $(HANDOFF_SPEF) --slots $(HANDOFF_SLOTS) --manifest $(HANDOFF_MANIFEST) || status=1; \
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) check-notch || status=1; \
	exit $$status

# the block at the origin of a small top: a macro that fills the notch passes
# the placement check, and one a site or a row into the L fails it
check-notch:
	@mkdir -p $(CHECK_DIR)/notch
	@NOTCH_LEF=$(HANDOFF_LEF) NOTCH_TECH_LEF=$(HANDOFF_OVERLAP) NOTCH_DIR=$(CHECK_DIR)/notch \
	  $(RUN_LAYOUT) 4 scripts/notch_check.tcl > $(CHECK_DIR)/notch/notch.log 2>&1; status=$$?; \
	  grep -E '^(notch|pass|FAIL)' $(CHECK_DIR)/notch/notch.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^notch: [0-9]* checks passed' $(CHECK_DIR)/notch/notch.log; then \
	    grep -q '^FAIL' $(CHECK_DIR)/notch/notch.log || tail -5 $(CHECK_DIR)/notch/notch.log; \
	    echo "FAIL: notch check of $(HANDOFF_LEF), log in $(CHECK_DIR)/notch/notch.log"; exit 1; \
	  fi

# the final netlist proved equal to the RTL, the synthesis stages guiding the
# search; the proof's own folder is emptied on every run, so the log and the
# list of points stay beside it
EQUIV_FINAL_DIR := $(CHECK_DIR)/equiv_final

check-equiv-final:
	@test -s "$(CHECK_NETLIST)" || { echo "FAIL: no netlist $(CHECK_NETLIST)"; exit 1; }
	@test -s "$(CHECK_FILE_LIST)" || { echo "FAIL: no RTL file list $(CHECK_FILE_LIST)"; exit 1; }
	@test -n "$$(ls -A $(CHECK_STAGES) 2>/dev/null)" || { echo "FAIL: no synthesis stages in $(CHECK_STAGES)"; exit 1; }
	@echo "equiv-final: $(CHECK_NETLIST) against $(CHECK_FILE_LIST), stages from $(CHECK_STAGES)"
	@mkdir -p $(EQUIV_FINAL_DIR) && rm -f $(EQUIV_FINAL_DIR)/points.txt
	@timeout $(CHECK_TIMEOUT) $(PROVE_EQUAL_FINAL) $(CHECK_NETLIST) $(CHECK_STAGES) $(EQUIV_FINAL_DIR)/proof $(CHECK_FILE_LIST) \
	    > $(EQUIV_FINAL_DIR)/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "FAIL: no result within $(CHECK_TIMEOUT) s"; fi; \
	  $(EQUIV_POINTS) $(EQUIV_FINAL_DIR)/proof $$status $(EQUIV_FINAL_DIR)/points.txt; listed=$$?; \
	  if [ $$status -ne 0 ] || [ $$listed -ne 0 ]; then \
	    tail -3 $(EQUIV_FINAL_DIR)/proof.log; \
	    echo "FAIL: equivalence of $(CHECK_NETLIST) with the RTL, exit $$status, log in $(EQUIV_FINAL_DIR)/proof.log"; exit 1; \
	  fi
