# release 1.1: the patched RTL, model and bench in a copy, its synthesis, and
# the functional change on the routed block of release 1.0
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := rtl tb model tests/cases design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FILE_LIST := $(ECO_SRC)/rtl/files.f

.PHONY: eco-source eco-synth eco-bench

# the copy, rebuilt whenever a patch or a copied file changes
$(ECO_DIR)/source.sha: $(ECO_PATCHES) eco/eco.mk eco/relocate.py $(RTL_FILES) $(FILE_LIST) design.json \
    $(wildcard tb/*.sv model/*.py) FORCE
	$(call refresh_stamp,true)

$(ECO_FILE_LIST): $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/relocate.py $(ECO_SRC)
	@echo "eco: $(ECO_SRC) patched with $(ECO_PATCHES)"

eco-source: $(ECO_FILE_LIST)

# synthesis of the patched RTL with the script and constraints of release 1.0
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_FILE_LIST) $(SDC_FILES) $(SYNTH_TOOL_FILES) FORCE
	$(call refresh_stamp,cat $(ECO_SRC)/rtl/*.sv; $(SYNTH_TOOL_VERSION))

$(ECO_SYNTH_DIR)/tse.v: $(ECO_SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(ECO_FILE_LIST) constraints/func.sdc $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@head -3 $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH_DIR)/tse.v

# every bench run of the patched design description
eco-bench: $(ECO_FILE_LIST)
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO_SRC)/design.json CI_DIR=$(ECO_DIR)/ci
