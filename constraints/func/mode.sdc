# scan shift is off in functional mode, so the scan muxes and the clock
# gates' test enables pass functional data only
set_case_analysis 0 [get_ports scan_en]
