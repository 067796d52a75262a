# release 3.0's own checks: release 2.0's, with the clock slew held 5 ps inside
# the sign-off's 60 ps, the abstract's pins judged in the release's own L
# against release 1.2's, and the utilization over the L at the floorplan and
# after routing; on the release's databases, views and settings, with release
# 2.0's netlist, RTL and synthesis stages
R30_CHECK_SETTINGS := release-3.0/settings.tcl
R30_CHECK_DIR ?= $(R30_DIR)/checks
R30_CLOCK_SLEW_LIMIT_PS := 55

# the outline from the DIEAREA of the release's DEF, the notch from the
# settings' fixed_notch (both in um); a missing one leaves words that the
# abstract's check rejects
R30_OUTLINE_DEF ?= $(R30_HANDOFF_DIR)/tse.def
R30_OUTLINE_UM = $(or $(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$4; } \
  /^DIEAREA/ { for (i = 1; i < NF; i++) { if ($$i == "\050") { x = $$(i + 1); y = $$(i + 2); \
    if (n == 0 || x < x0) x0 = x; if (n == 0 || x > x1) x1 = x; if (n == 0 || y < y0) y0 = y; if (n == 0 || y > y1) y1 = y; n++; } } } \
  END { if (units > 0 && n > 1) for (i = 0; i < 2; i++) { size = sprintf("%.4f", i ? (y1 - y0) / units : (x1 - x0) / units); \
    sub(/0+$$/, "", size); sub(/[.]$$/, "", size); printf "%s%s", size, i ? "" : " "; } }' $(R30_OUTLINE_DEF) 2>/dev/null),no-DIEAREA-in-$(R30_OUTLINE_DEF) -)
R30_NOTCH_UM = $(or $(shell sed -n -e 's/^set fixed_notch {\([0-9.]* [0-9.]*\)}.*/\1/p' $(R30_CHECK_SETTINGS) 2>/dev/null),no-fixed_notch-in-$(R30_CHECK_SETTINGS) -)
R30_ABSTRACT_PIN_OPTIONS = --outline $(R30_OUTLINE_UM) --notch $(R30_NOTCH_UM)

R30_OWN_CHECKS := $(R20_OWN_CHECKS) check-l-utilization
R30_CHECK_VARS = $(R30_LAYOUT_VARS) CHECK_DIR=$(R30_CHECK_DIR) CHECK_RTL="$(R20_RTL_FILES)" \
  CHECK_FILE_LIST=$(R20_FILE_LIST) CHECK_STAGES=$(R20_SYNTH_DIR)/stages REFERENCE_LEF=$(ECO12_HANDOFF_DIR)/tse.lef \
  CLOCK_SLEW_LIMIT_PS=$(R30_CLOCK_SLEW_LIMIT_PS) ABSTRACT_PIN_OPTIONS="$(R30_ABSTRACT_PIN_OPTIONS)" UTILIZATION_TARGET=0.65 \
  L_UTILIZATION_FLOORPLAN_DB=$(R30_FLOW_DIR)/1_floorplan.odb L_UTILIZATION_FINAL_DB=$(R30_FLOW_DIR)/9_eco.odb \
  L_UTILIZATION_FLOORPLAN_LOG=$(R30_FLOW_DIR)/logs/floorplan.log

.PHONY: own-checks-3.0 $(R30_OWN_CHECKS:%=release-3.0-%) release-3.0-check-notch

own-checks-3.0: $(R20_FILE_LIST) $(ECO12_HANDOFF_DIR)/tse.lef
	$(MAKE) --no-print-directory own-checks $(R30_CHECK_VARS) OWN_CHECKS="$(R30_OWN_CHECKS)"

$(R30_OWN_CHECKS:%=release-3.0-%) release-3.0-check-notch: release-3.0-%: $(R20_FILE_LIST)
	$(MAKE) --no-print-directory $* $(R30_CHECK_VARS)
