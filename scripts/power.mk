# power outside the macros by unit and part, from a sign-off power run of the
# final database; the tables go beside the report as power_units_*.tsv
.PHONY: power-units-1.2 power-units-2.0 power-units-3.0

POWER_UNITS_1.2_DIR ?= build/signoff/power-1.2
POWER_UNITS_2.0_DIR ?= build/signoff/power-2.0
POWER_UNITS_3.0_DIR ?= build/signoff/power-3.0

$(POWER_UNITS_1.2_DIR)/report.json: $(ECO12_FLOW_DIR)/9_eco.def
	signoff run signoff/tse-1.2.toml -j 4 --only power --out $(POWER_UNITS_1.2_DIR)

$(POWER_UNITS_2.0_DIR)/report.json: $(R20_FLOW_DIR)/9_eco.def
	signoff run signoff/tse-2.0.toml -j 4 --only power --out $(POWER_UNITS_2.0_DIR)

$(POWER_UNITS_3.0_DIR)/report.json: $(R30_FLOW_DIR)/9_eco.def
	signoff run signoff/tse-3.0.toml -j 4 --only power --out $(POWER_UNITS_3.0_DIR)

power-units-1.2: $(POWER_UNITS_1.2_DIR)/report.json
	python3 scripts/power_units.py --power-dir $(POWER_UNITS_1.2_DIR) --netlist $(ECO12_FLOW_DIR)/9_eco.v \
	  --report $(ECO12_FLOW_DIR)/reports/power_units.txt

power-units-2.0: $(POWER_UNITS_2.0_DIR)/report.json
	python3 scripts/power_units.py --power-dir $(POWER_UNITS_2.0_DIR) --netlist $(R20_FLOW_DIR)/9_eco.v \
	  --report $(R20_FLOW_DIR)/reports/power_units.txt

power-units-3.0: $(POWER_UNITS_3.0_DIR)/report.json
	python3 scripts/power_units.py --power-dir $(POWER_UNITS_3.0_DIR) --netlist $(R30_FLOW_DIR)/9_eco.v \
	  --report $(R30_FLOW_DIR)/reports/power_units.txt
