# clk period
set clk_period 833
# residual ports
set residual_budget 334
# decision ports
set decision_budget 417
# reset and scan ports
set reset_scan_budget 417
