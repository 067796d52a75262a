# clk period
set clk_period 889
# residual ports
set residual_budget 355
# decision ports
set decision_budget 445
# reset and scan ports
set reset_scan_budget 445
