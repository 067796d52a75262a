# scan shift is on, so the scan muxes pass the chains and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
