# the clk period and the port budgets in ps that differ between
# configurations, read by the parts of func.sdc and shift.sdc; a
# configuration of another period lays its own copy over this file

# clk period
set clk_period 889
# residual ports
set residual_budget 355
# decision ports
set decision_budget 445
# reset and scan ports
set reset_scan_budget 445
