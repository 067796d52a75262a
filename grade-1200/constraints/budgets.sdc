# the 1,200 MHz grade's clk period and port budgets in ps, which
# grade-1200/grade.mk lays over constraints/budgets.sdc

# clk period
set clk_period 833
# residual ports
set residual_budget 334
# decision ports
set decision_budget 417
# reset and scan ports
set reset_scan_budget 417
